model/hankora_model_pkg.sv
tb/hankora_tb_pkg.sv
tb/hankora_tb_axi_master.sv
tb/hankora_tb_phy_lane.sv
tb/hankora_tb_core_lane.sv
tb/hankora_pcs_tb.sv
