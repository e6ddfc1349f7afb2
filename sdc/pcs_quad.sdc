# Quad partition constraints

# Mode
# Sign-off runs pcie, kr and shift. The flow runs flow, which is pcie and kr
# at once with the PHY ports also timed against the clock at the quad pin.
# The timing views that the top reads come from abstract, in which all three
# legs of the rate switch are live.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode pcie
}
if {$mode ni {pcie kr shift abstract flow}} {
  error "SIGNOFF_MODE must be pcie, kr, shift, abstract or flow, not $mode"
}
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

source /opt/signoff/sdc.tcl

# Periods in ps, the time unit of the ASAP7 libraries
set core_period 740.7
set pcie_period 1000.0
set kr_period 1551.5
set scan_period 5000.0
set hold_uncertainty 8.0

# Take 3% of a period, rounded up to 0.1 ps
proc setup_uncertainty {period} {
  expr {ceil($period * 0.03 * 10.0) / 10.0}
}

# Clocks
if {$mode eq "shift"} {
  # The top drives scan_clk into the clk_core pin in shift, so both pins
  # carry the one test clock.
  create_clock -name scan_clk -period $scan_period [get_ports {scan_clk clk_core}]
  set_clock_uncertainty -setup [setup_uncertainty $scan_period] [get_clocks scan_clk]
  set_clock_uncertainty -hold $hold_uncertainty [get_clocks scan_clk]
} else {
  create_clock -name clk_core -period $core_period [get_ports clk_core]
  set_clock_uncertainty -setup [setup_uncertainty $core_period] [get_clocks clk_core]
  set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk_core]
}

# The PHY clocks are declared in shift too. They may run while the tester
# shifts, and there they clock only the switch's enable synchronizers, which
# stay off the chains and whose outputs scan_mode overrides.
create_clock -name pma_pcie -period $pcie_period [get_ports pma_pcie]
set_clock_uncertainty -setup [setup_uncertainty $pcie_period] [get_clocks pma_pcie]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks pma_pcie]

create_clock -name pma_kr -period $kr_period [get_ports pma_kr]
set_clock_uncertainty -setup [setup_uncertainty $kr_period] [get_clocks pma_kr]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks pma_kr]
if {$mode eq "abstract"} {
  # The view gives the scan leg's arcs too, which the top times in shift
  # through the quad's scan_clk pin.
  create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
  set_clock_uncertainty -setup [setup_uncertainty $scan_period] [get_clocks scan_clk]
  set_clock_uncertainty -hold $hold_uncertainty [get_clocks scan_clk]
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# Test mode pins
if {$mode eq "shift"} {
  # shift: the scan leg and scan inputs are selected
  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 1 [get_ports scan_en]
} elseif {$mode ne "abstract"} {
  # functional modes: the test logic is idle
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
  # scan_clk rests low outside shift
  set_case_analysis 0 [get_ports scan_clk]
}

# Rate switch legs
# A gate that is held enabled still passes no edge in the timer, so each
# mode holds the outputs of the legs that it does not use.
switch $mode {
  abstract {
    # the switch passes one of its three clocks at a time
    set_clock_groups -physically_exclusive -group [get_clocks pma_pcie] -group [get_clocks pma_kr] \
      -group [get_clocks scan_clk]
    # the clk_core pin carries scan_clk itself in shift, so no path joins the two here
    set_false_path -from [get_clocks scan_clk] -to [get_clocks clk_core]
    # the clk_core pin carries scan_clk itself in shift, so no path joins the two here
    set_false_path -from [get_clocks clk_core] -to [get_clocks scan_clk]
  }
  flow {
    # flow: only the scan leg is off
    set_case_analysis 0 [get_pins u_rate_switch.u_gate_scan.u_icg/GCLK]
    # the switch passes one PHY clock at a time, never both
    set_clock_groups -physically_exclusive -group [get_clocks pma_pcie] -group [get_clocks pma_kr]
  }
  pcie {
    # pcie: the KR and scan legs are off
    set_case_analysis 0 [get_pins u_rate_switch.u_gate_kr.u_icg/GCLK]
    set_case_analysis 0 [get_pins u_rate_switch.u_gate_scan.u_icg/GCLK]
  }
  kr {
    # kr: the PCIe and scan legs are off
    set_case_analysis 0 [get_pins u_rate_switch.u_gate_pcie.u_icg/GCLK]
    set_case_analysis 0 [get_pins u_rate_switch.u_gate_scan.u_icg/GCLK]
  }
  shift {
    # shift: both PHY legs are off
    set_case_analysis 0 [get_pins u_rate_switch.u_gate_pcie.u_icg/GCLK]
    set_case_analysis 0 [get_pins u_rate_switch.u_gate_kr.u_icg/GCLK]
  }
}

# Functional inputs of the scan registers in shift
# scan_en selects every scan register's scan input in shift. The kit's scan
# register keeps a check from CLK to D without a condition beside the two
# that hold while SE is low, so the timer would still time D, and hold
# repair would pad paths whose values no register takes.
if {$mode eq "shift"} {
  set_disable_timing -from CLK -to D [get_lib_cells */SDFH*]
}

# Drive, load (fF) and derates
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port groups
set phy_inputs [get_ports phy_rx_data_*]
set phy_outputs [get_ports phy_tx_data_*]
set core_inputs [get_ports {core_tx_data_* core_tx_header_* core_tx_start_* core_tx_valid_* core_rst_n rate_kr tx_enable* tx_seed_index*}]
set core_outputs [get_ports {core_rx_* core_tx_ready_* rate_is_kr rate_busy block_lock*}]
set scan_inputs [get_ports scan_in_*]
set scan_outputs [get_ports scan_out_*]
set reset_input [get_ports rst_pma_n]

# Test interface
# In shift every port that carries data is timed against scan_clk with a
# fifth of its period on each side.
if {$mode eq "shift"} {
  set outside [at_mean_arrival scan_clk]
  set shift_budget [expr {0.2 * $scan_period}]
  set data_inputs [concat $phy_inputs $core_inputs $scan_inputs]
  set data_outputs [concat $phy_outputs $core_outputs $scan_outputs]
  set_input_delay {*}$outside -max $shift_budget $data_inputs
  set_input_delay {*}$outside -min 0.0 $data_inputs
  set_output_delay {*}$outside -max $shift_budget $data_outputs
  set_output_delay {*}$outside -min 0.0 $data_outputs
}

# PHY interface
# The PHY launches and captures its words on its clock at the top's pin.
# Between the top's pins and the quad's, the top adds a data path d and a
# clock path c, so at the quad's pins the window at each corner is
#   inputs:  from d_min - c_max to the budget + d_max - c_min
#   outputs: an output delay of the budget + d_max + c_max, and for hold
#            d_min + c_min
# where the budget is the specification's 350 ps (PCIe) or 543 ps (KR).
# d and c are measured on the top's layout. Where one corner is not named
# (synthesis, and the flow, which loads two), the widest window is taken.
# PHY paths, generated by 'make phy-paths' (scripts/phy_paths.tcl) from the
# top's final layout at commit 1f482cc, in ps. Do not edit by hand.
set phy_top_paths {
  slow { pcie { rx_min 18.8 rx_max 25.7 tx_min 24.7 tx_max 30.0 clock_min 28.1 clock_max 33.0 } kr { rx_min 18.8 rx_max 25.7 tx_min 24.7 tx_max 30.0 clock_min 27.7 clock_max 32.7 } }
  typical { pcie { rx_min 13.4 rx_max 17.5 tx_min 17.0 tx_max 21.0 clock_min 20.6 clock_max 24.0 } kr { rx_min 13.4 rx_max 17.5 tx_min 17.0 tx_max 21.0 clock_min 20.3 clock_max 23.8 } }
  fast { pcie { rx_min 10.3 rx_max 12.9 tx_min 12.6 tx_max 16.1 clock_min 16.1 clock_max 18.7 } kr { rx_min 10.3 rx_max 12.9 tx_min 12.6 tx_max 16.1 clock_min 16.0 clock_max 18.6 } }
}
# End of the generated PHY paths

set corner_names {SS slow slow slow TT typical typical typical FF fast fast fast}
set phy_corners [dict keys $phy_top_paths]
if {[info exists ::SIGNOFF_CORNER] && [dict exists $corner_names $::SIGNOFF_CORNER] && $mode ne "flow"} {
  set phy_corners [list [dict get $corner_names $::SIGNOFF_CORNER]]
}

# Take the widest window of the named corners
proc phy_window {top_paths corners rate budget} {
  set input_min 1e9
  set input_max -1e9
  set output_min 1e9
  set output_max -1e9
  foreach corner $corners {
    set paths [dict get $top_paths $corner $rate]
    set input_min [expr {min($input_min, [dict get $paths rx_min] - [dict get $paths clock_max])}]
    set input_max [expr {max($input_max, $budget + [dict get $paths rx_max] - [dict get $paths clock_min])}]
    set output_min [expr {min($output_min, [dict get $paths tx_min] + [dict get $paths clock_min])}]
    set output_max [expr {max($output_max, $budget + [dict get $paths tx_max] + [dict get $paths clock_max])}]
  }
  return [list input_min $input_min input_max $input_max output_min $output_min output_max $output_max]
}

if {$mode in {pcie abstract flow}} {
  set window [phy_window $phy_top_paths $phy_corners pcie 350.0]
  set_input_delay -clock pma_pcie -max [dict get $window input_max] $phy_inputs
  set_input_delay -clock pma_pcie -min [dict get $window input_min] $phy_inputs
  set_output_delay -clock pma_pcie -max [dict get $window output_max] $phy_outputs
  set_output_delay -clock pma_pcie -min [dict get $window output_min] $phy_outputs
}
if {$mode in {kr abstract flow}} {
  set window [phy_window $phy_top_paths $phy_corners kr 543.0]
  set_input_delay -clock pma_kr -max [dict get $window input_max] -add_delay $phy_inputs
  set_input_delay -clock pma_kr -min [dict get $window input_min] -add_delay $phy_inputs
  set_output_delay -clock pma_kr -max [dict get $window output_max] -add_delay $phy_outputs
  set_output_delay -clock pma_kr -min [dict get $window output_min] -add_delay $phy_outputs
}

# Core interface toward the top
# Every clk_core port is registered at the north edge of the quad and meets
# a register in the first row of the top band. Of the period T = 740.7 ps,
# the setup uncertainty U = 22.3 ps and the allowed skew S = 120 ps between
# the two levels leave T - U - S = 598.4 ps. The launching side takes
# L = 250 ps (clock to output and the short wire to its pin) and the
# capturing side the other 348.4 ps. An input therefore arrives L + S =
# 370 ps after the mean clock, and an output must leave room for
# S + 348.4 = 468.4 ps. Hold at the boundary is closed at the top, which
# owns the wires on both sides of the pins and sees the real skew.
if {$mode ne "shift"} {
  set launch_share 250.0
  set level_skew 120.0
  set capture_share [expr {$core_period - [setup_uncertainty $core_period] - $level_skew - $launch_share}]
  set outside [at_mean_arrival clk_core]
  set_input_delay {*}$outside -max [expr {$launch_share + $level_skew}] $core_inputs
  set_input_delay {*}$outside -min 0.0 $core_inputs
  set_output_delay {*}$outside -max [expr {$level_skew + $capture_share}] $core_outputs
  set_output_delay {*}$outside -min 0.0 $core_outputs
}

# Scan ports outside shift
# With scan_en low every scan register takes its functional input, so a
# scan input reaches only scan inputs that are not selected. Holding the
# ports low there leaves no endpoint on them. The scan outputs follow the
# last register of each chain and are bounded to keep their wires short.
if {$mode ni {shift abstract}} {
  # functional modes: the scan inputs carry nothing
  set_case_analysis 0 $scan_inputs
  set_max_delay $core_period -to $scan_outputs
}
if {$mode eq "abstract"} {
  # views: the scan arcs stay for the top's shift timing
  set_max_delay $core_period -from $scan_inputs
  set_max_delay $core_period -to $scan_outputs
}

# Asynchronous reset
# rst_pma_n is asserted at any time and released through synchronizers, so
# its paths are bounded to one clk_core period and carry no hold check.
# core_rst_n comes synchronized from the top and is timed with the core
# interface.
set_max_delay -ignore_clock_latency -from $reset_input $core_period
# released through synchronizers, so no hold check
set_false_path -hold -from $reset_input

# Clock domain crossings
# The PHY clocks are asynchronous to clk_core. Every crossing is a Gray
# pointer, an enable or a quasi-static setting into a synchronizer, so
# each path is bounded by the shorter of the two periods, which keeps the
# bits of a pointer within one cycle of the capturing clock. Hold between
# unrelated clocks has no meaning.
if {$mode eq "shift"} {
  # switch enables, scan_clk to the PHY clock synchronizers
  set_max_delay -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks {pma_pcie pma_kr}] $core_period
  # unrelated clocks, no hold check
  set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {pma_pcie pma_kr}]
  # The synchronized enables come back into scan registers, whose
  # functional inputs are not timed in shift, so they need no bound here.
}
if {$mode ne "shift"} {
  # FIFO pointers and switch enables, clk_core to pma_pcie
  set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pma_pcie] $core_period
  # unrelated clocks, no hold check
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pma_pcie]
  # FIFO pointers and switch enables, pma_pcie to clk_core
  set_max_delay -ignore_clock_latency -from [get_clocks pma_pcie] -to [get_clocks clk_core] $core_period
  # unrelated clocks, no hold check
  set_false_path -hold -from [get_clocks pma_pcie] -to [get_clocks clk_core]
  # FIFO pointers and switch enables, clk_core to pma_kr
  set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pma_kr] $core_period
  # unrelated clocks, no hold check
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pma_kr]
  # FIFO pointers and switch enables, pma_kr to clk_core
  set_max_delay -ignore_clock_latency -from [get_clocks pma_kr] -to [get_clocks clk_core] $core_period
  # unrelated clocks, no hold check
  set_false_path -hold -from [get_clocks pma_kr] -to [get_clocks clk_core]
}
