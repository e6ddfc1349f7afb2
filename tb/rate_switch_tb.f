--timescale 1ps/1fs
-Irtl/common
-y rtl/quad
-y rtl/common
sim/kit_cells.sv
tb/rate_switch_tb.sv
