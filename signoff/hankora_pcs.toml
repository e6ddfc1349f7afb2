# Hankora-PCS top level sign-off
include = "signoff/hankora_pcs.limits.toml"
design = "design.json"
patience = 3

# Build folder, which -D build=FOLDER moves
[vars]
build = "build"

[files]
synth = "${build}/hankora_pcs/synth/synth.v"
def = "${build}/hankora_pcs/final/hankora_pcs.def"
gds = "${build}/hankora_pcs/final/hankora_pcs.gds"

# Modes, all from one constraints file that reads SIGNOFF_MODE
[[mode]]
name = "pcie"
sdc = ["sdc/hankora_pcs.sdc"]

[[mode]]
name = "kr"
sdc = ["sdc/hankora_pcs.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/hankora_pcs.sdc"]

# clk_cfg as forwarded on clk_cfg_out, which the AXI4-Lite budgets count
# from, with clk_cfg's period and uncertainty
[[timing.clock]]
name = "clk_cfg_out"
modes = ["pcie", "kr"]
period_ns = 1.4815
uncertainty_ns = [0.008, 0.0445]

# AXI4-Lite write data bits that no register holds
[[allow]]
what = "unread_input"
names = ["s_axi_wdata[7]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]",
  "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]",
  "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]",
  "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]",
  "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "CONTROL holds write data bits 0 to 6 and 8 to 11 under strobes 0 and 1, the counters clear on any write, and the other registers are read-only, so the AXI4-Lite bus's other write bits are reserved"

# Scan lockup latch behind the clk_cfg divider's registers
[[allow]]
what = "latch"
names = ["scan_lockup_tail_*"]
reason = "the divider's registers take the clock at the trunk's root, so the latch on their clock holds their bit for half a shift cycle before the later register that ends their chain takes it"

# Lane SRAM, with the project's own model
[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# Quad partition, hardened once and placed four times
[[macro]]
name = "pcs_quad"
lef = "${build}/pcs_quad/abstract/pcs_quad.lef"
gds = "${build}/pcs_quad/final/pcs_quad.gds"
lib = { slow = "${build}/pcs_quad/abstract/pcs_quad.lib", typical = "${build}/pcs_quad/abstract/pcs_quad_typical.lib", fast = "${build}/pcs_quad/abstract/pcs_quad_fast.lib" }

# Port budgets beyond the specification's
# The scan ports carry nothing outside shift and are bounded there by
# set_max_delay alone.
# Every data port in shift, at a fifth of the scan_clk period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Drive and load of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the registers are swapped for scan registers after the floorplan and stitched by place after the first global placement"

# Clock domain crossings
# Those inside the quads stand in the quad's own configuration.
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
reason = "asynchronous reset assertion, released through the reset synchronizer of each clock"

[[crossing]]
scheme = "other"
from = ["rst_pma_n_*"]
reason = "asynchronous reset of a quad, which passes straight to the quad's pin and is released by the quad's own synchronizers, checked at that level"

# Each quad at the power of its own sign-off run over the same workload,
# since its timing views carry none
[power]
macro_mw.pcs_quad = 12.35
