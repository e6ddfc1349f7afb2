--timescale 1ps/1fs
-Irtl/common
-y rtl/quad
-y rtl/common
sim/kit_cells.sv
tb/unit/pcs_quad_tb.sv
