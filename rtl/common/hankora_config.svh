// Lane count selection

// Set HANKORA_LANES_2 or HANKORA_LANES_3 to build a reduced block. The
// default is four lanes per quad. The per-lane ports of both levels follow
// the HANKORA_HAS_LANE* macros, because a port list cannot follow a parameter.
`ifndef HANKORA_CONFIG_SVH
`define HANKORA_CONFIG_SVH

`ifdef HANKORA_LANES_2
`define HANKORA_LANES 2
`elsif HANKORA_LANES_3
`define HANKORA_LANES 3
`define HANKORA_HAS_LANE2
`else
`define HANKORA_LANES 4
`define HANKORA_HAS_LANE2
`define HANKORA_HAS_LANE3
`endif

`endif
