`verilator_config

// Verilate the quad once for its four instances
hier_block -module "pcs_quad"
