name,figure,value
hankora_pcs,bench_kr_payload_gbps,160
hankora_pcs,bench_payload_gbps,252.1
hankora_pcs,cell_area_um2,23523.5
hankora_pcs,core_area_um2,104860
hankora_pcs,die_area_um2,108083
hankora_pcs,excepted_endpoints,2220
hankora_pcs,exceptions,15
hankora_pcs,hold_slack_ns,0.008605
hankora_pcs,max_delays_ns,6.2922
hankora_pcs,period_ns,0.7407
hankora_pcs,power_mw,190.601
hankora_pcs,setup_slack_ns,0.008436
hankora_pcs,synth_cells,94608
hankora_pcs,timed_endpoints,161513
hankora_pcs,wire_length_um,1.83329e+06
pcs_quad,bench_kr_payload_gbps,160
pcs_quad,bench_payload_gbps,252.1
pcs_quad,cell_area_um2,9824.49
pcs_quad,core_area_um2,13164
pcs_quad,die_area_um2,13667.4
pcs_quad,excepted_endpoints,4960
pcs_quad,exceptions,26
pcs_quad,hold_slack_ns,0.007099
pcs_quad,max_delays_ns,0.7407
pcs_quad,period_ns,0.7407
pcs_quad,power_mw,12.3455
pcs_quad,setup_slack_ns,0.036406
pcs_quad,synth_cells,45151
pcs_quad,timed_endpoints,81329
pcs_quad,wire_length_um,259524
