name,figure,value
hankora_pcs,bench_kr_payload_gbps,160
hankora_pcs,bench_payload_gbps,252.1
hankora_pcs,cell_area_um2,22928.5
hankora_pcs,core_area_um2,44649.8
hankora_pcs,die_area_um2,105599
hankora_pcs,hold_slack_ns,-0.116081
hankora_pcs,period_ns,0.7407
hankora_pcs,power_mw,139.167
hankora_pcs,setup_slack_ns,-0.008405
hankora_pcs,synth_cells,95908
hankora_pcs,wire_length_um,1.85286e+06
