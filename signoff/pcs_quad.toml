# Quad partition sign-off
include = "signoff/pcs_quad.limits.toml"
design = "designs/pcs_quad.json"
patience = 3

# Build folder, which -D build=FOLDER moves
[vars]
build = "build"

[files]
synth = "${build}/pcs_quad/synth/synth.v"
def = "${build}/pcs_quad/final/pcs_quad.def"
gds = "${build}/pcs_quad/final/pcs_quad.gds"

# PHY clocks in shift, where they clock only the rate switch's enable
# synchronizers, with the specification's uncertainty of their functional
# modes
[[timing.clock]]
name = "pma_pcie*"
modes = ["shift"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pma_kr*"
modes = ["shift"]
period_ns = 1.5515
uncertainty_ns = [0.008, 0.0466]

# Modes, all from one constraints file that reads SIGNOFF_MODE
[[mode]]
name = "pcie"
sdc = ["sdc/pcs_quad.sdc"]

[[mode]]
name = "kr"
sdc = ["sdc/pcs_quad.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/pcs_quad.sdc"]

# Port budgets of the quad, which the top level does not lock
# The scan ports carry nothing outside shift and are bounded there by
# set_max_delay alone.
# PHY words, by rate, from the PHY clock at the quad pin. The window is the
# one that the constraints derive from the top's data and clock paths
# between its pins and the quad's, and each bound is the loosest of the
# three corners.
[[timing.port]]
name = "phy_*"
modes = ["pcie"]
input_ns = [-0.0084, 0.3468]
output_ns = [0.0528, 0.3848]
against = "pin"

[[timing.port]]
name = "phy_*"
modes = ["kr"]
input_ns = [-0.0083, 0.5399]
output_ns = [0.0524, 0.5777]
against = "pin"

# clk_core ports toward the top, registered at the north edge (see the
# derivation in the constraints)
[[timing.port]]
name = "core_*"
modes = ["pcie", "kr"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.4684]

[[timing.port]]
name = "rate_*"
modes = ["pcie", "kr"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.4684]

[[timing.port]]
name = "tx_*"
modes = ["pcie", "kr"]
input_ns = [0.0, 0.370]

[[timing.port]]
name = "block_lock*"
modes = ["pcie", "kr"]
output_ns = [0.0, 0.4684]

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
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_rx_fifo.u_write_pointer.gray", "g_lane[*].u_rx_fifo.u_read_pointer.gray", "g_lane[*].u_tx_fifo.u_write_pointer.gray", "g_lane[*].u_tx_fifo.u_read_pointer.gray"]
reason = "Gray-coded FIFO pointers, one bit changing a word, into two-stage synchronizers on the reading clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_rate_control.pcie_enable", "u_rate_control.kr_enable", "u_rate_switch.u_sync_pcie_enable.stage2", "u_rate_switch.u_sync_kr_enable.stage2"]
reason = "rate switch enables into the leg synchronizers on the raw PHY clocks, and their synchronized values back into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_tx_fifo.request", "g_lane[*].u_tx_fifo.u_sync_start.stage2", "g_lane[*].u_rx_lane.block_lock"]
reason = "the transmit start request into the rate clock and its echo back into clk_core, and block lock into clk_core, each a level that holds for many cycles"

[[crossing]]
scheme = "synchroniser"
from = ["rst_pma_n", "u_reset.u_rst_rate_fifo.stage2"]
reason = "the PHY reset request and the rate side's FIFO reset, each sampled on clk_core by a two-stage synchronizer before it acts there"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_rx_fifo.g_entry[*].entry", "g_lane[*].u_tx_fifo.g_entry[*].entry"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "static"
from = ["u_rate_control.rate_is_kr", "tx_seed_index_in"]
reason = "rate and seed settings, which change only while both legs are off or the lanes are stopped, ahead of the start request's synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_pma_n", "u_reset.rate_release"]
reason = "asynchronous reset assertion on the rate side, released through the reset synchronizers of the rate clock"
