// Scan chains with a cut scan enable

module pcs_quad (clk_core, scan_clk, scan_mode, scan_en, scan_in_0, scan_in_1, scan_out_0, scan_out_1);
  input clk_core;
  input scan_clk;
  input scan_mode;
  input scan_en;
  input scan_in_0;
  input scan_in_1;
  output scan_out_0;
  output scan_out_1;
  wire chain_0_1;
  wire chain_0_2;
  wire chain_0_3;
  wire chain_1_1;
  wire chain_1_2;
  wire chain_1_3;
  wire enable_cut;

  SDFHx1_ASAP7_75t_R chain_0_register_1 (.CLK(clk_core), .D(chain_0_3), .SE(scan_en), .SI(scan_in_0), .QN(chain_0_1));
  SDFHx1_ASAP7_75t_R chain_0_register_2 (.CLK(clk_core), .D(chain_0_1), .SE(scan_en), .SI(chain_0_1), .QN(chain_0_2));
  SDFHx1_ASAP7_75t_R chain_0_register_3 (.CLK(clk_core), .D(chain_0_2), .SE(scan_en), .SI(chain_0_2), .QN(chain_0_3));
  BUFx2_ASAP7_75t_R chain_0_out (.A(chain_0_3), .Y(scan_out_0));

  // Tie the middle register's scan enable low, so chain 1 loads its data input
  TIELOx1_ASAP7_75t_R tie_low (.L(enable_cut));
  SDFHx1_ASAP7_75t_R chain_1_register_1 (.CLK(clk_core), .D(chain_1_3), .SE(scan_en), .SI(scan_in_1), .QN(chain_1_1));
  SDFHx1_ASAP7_75t_R chain_1_register_2 (.CLK(clk_core), .D(chain_1_3), .SE(enable_cut), .SI(chain_1_1), .QN(chain_1_2));
  SDFHx1_ASAP7_75t_R chain_1_register_3 (.CLK(clk_core), .D(chain_1_2), .SE(scan_en), .SI(chain_1_2), .QN(chain_1_3));
  BUFx2_ASAP7_75t_R chain_1_out (.A(chain_1_3), .Y(scan_out_1));
endmodule
