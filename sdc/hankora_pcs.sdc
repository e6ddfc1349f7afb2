# Hankora-PCS top level constraints

# Mode
# The flow runs pcie, whose periods and port budgets are the tighter ones.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode pcie
}
if {$mode ni {pcie kr shift}} {
  error "SIGNOFF_MODE must be pcie, kr or shift, not $mode"
}
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

source /opt/signoff/sdc.tcl

# Periods in ps, the time unit of the ASAP7 libraries
set core_period 740.7
set pcie_period 1000.0
set kr_period 1551.5
set scan_period 5000.0
set hold_uncertainty 8.0
set quads {0 1 2 3}

# Take 3% of a period, rounded up to 0.1 ps
proc setup_uncertainty {period} {
  expr {ceil($period * 0.03 * 10.0) / 10.0}
}

# Count the lanes of each quad from the PHY ports
set lane_count 0
while {[llength [get_ports -quiet phy_rx_data_$lane_count]]} {
  incr lane_count
}
set lanes_per_quad [expr {$lane_count / [llength $quads]}]

# clk_core and clk_cfg
if {$mode ne "shift"} {
  create_clock -name clk_core -period $core_period [get_ports clk_core]
  set_clock_uncertainty -setup [setup_uncertainty $core_period] [get_clocks clk_core]
  set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk_core]

  # divide-by-2 register on the clk_core trunk, defined on its output buffer
  create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by 2 [get_pins u_clk_div.u_buffer/Y]
  set_clock_uncertainty -setup [setup_uncertainty [expr {2 * $core_period}]] [get_clocks clk_cfg]
  set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk_cfg]

  # clk_cfg forwarded to the AXI4-Lite master, with clk_cfg's uncertainty
  create_generated_clock -name clk_cfg_out -source [get_pins u_clk_div.u_buffer/Y] -master_clock clk_cfg -divide_by 1 [get_ports clk_cfg_out]
  set_clock_uncertainty -setup [setup_uncertainty [expr {2 * $core_period}]] [get_clocks clk_cfg_out]
  set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk_cfg_out]
}

# Quads linked flat
# The quads are hard macros here, so their inner pins exist only where the
# quad netlists are linked in for flat timing.
set flat_quads {}
foreach quad $quads {
  if {[llength [get_pins -quiet u_quad_$quad/u_rate_switch.u_gate_pcie.u_icg/GCLK]]} {
    lappend flat_quads $quad
  }
}

# PHY clocks, one pair for each quad
# In shift they clock only the switch's enable synchronizers inside the
# quads, which stay off the chains and whose outputs scan_mode overrides.
# Only flat timing sees those registers, so only there are the clocks
# declared in shift.
if {$mode ne "shift" || [llength $flat_quads]} {
  foreach quad $quads {
    create_clock -name pma_pcie_$quad -period $pcie_period [get_ports pma_pcie_$quad]
    set_clock_uncertainty -setup [setup_uncertainty $pcie_period] [get_clocks pma_pcie_$quad]
    set_clock_uncertainty -hold $hold_uncertainty [get_clocks pma_pcie_$quad]

    create_clock -name pma_kr_$quad -period $kr_period [get_ports pma_kr_$quad]
    set_clock_uncertainty -setup [setup_uncertainty $kr_period] [get_clocks pma_kr_$quad]
    set_clock_uncertainty -hold $hold_uncertainty [get_clocks pma_kr_$quad]
  }
}

# scan_clk
if {$mode eq "shift"} {
  create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
  set_clock_uncertainty -setup [setup_uncertainty $scan_period] [get_clocks scan_clk]
  set_clock_uncertainty -hold $hold_uncertainty [get_clocks scan_clk]

  # scan_clk leaves on clk_cfg_out through the clk_cfg root mux in shift
  create_generated_clock -name clk_cfg_out -source [get_ports scan_clk] -divide_by 1 [get_ports clk_cfg_out]
}

if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# Test mode pins
if {$mode eq "shift"} {
  # shift: the root muxes take scan_clk and the scan inputs are selected
  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 1 [get_ports scan_en]
  if {![llength $flat_quads]} {
    # the PHY clocks reach only the quad views, which time nothing on them in shift
    set_case_analysis 0 [get_ports {pma_pcie_* pma_kr_*}]
  }
} else {
  # functional modes: the test logic is idle
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
  # scan_clk rests low outside shift
  set_case_analysis 0 [get_ports scan_clk]
}

# Quad internals for flat timing
# The legs and crossings are held as in the quad's own constraints.
foreach quad $flat_quads {
  set gate_pcie [get_pins u_quad_$quad/u_rate_switch.u_gate_pcie.u_icg/GCLK]
  set gate_kr [get_pins u_quad_$quad/u_rate_switch.u_gate_kr.u_icg/GCLK]
  set gate_scan [get_pins u_quad_$quad/u_rate_switch.u_gate_scan.u_icg/GCLK]
  switch $mode {
    pcie {
      # pcie: the KR and scan legs are off
      set_case_analysis 0 [concat $gate_kr $gate_scan]
    }
    kr {
      # kr: the PCIe and scan legs are off
      set_case_analysis 0 [concat $gate_pcie $gate_scan]
    }
    shift {
      # shift: both PHY legs are off
      set_case_analysis 0 [concat $gate_pcie $gate_kr]
    }
  }
  set pcie [get_clocks pma_pcie_$quad]
  set kr [get_clocks pma_kr_$quad]
  if {$mode eq "shift"} {
    set scan [get_clocks scan_clk]
    # switch enables into the PHY clock synchronizers, as in the quad
    set_max_delay -ignore_clock_latency -from $scan -to [concat $pcie $kr] $core_period
    # unrelated clocks, no hold check
    set_false_path -hold -from $scan -to [concat $pcie $kr]
    continue
  }
  set core [get_clocks clk_core]
  # FIFO pointers into and out of the quad's rate clock, as in the quad
  set_max_delay -ignore_clock_latency -from [concat $pcie $kr] -to $core $core_period
  # unrelated clocks, no hold check
  set_false_path -hold -from [concat $pcie $kr] -to $core
  # FIFO pointers from clk_core into the quad's rate clock, as in the quad
  set_max_delay -ignore_clock_latency -from $core -to [concat $pcie $kr] $core_period
  # unrelated clocks, no hold check
  set_false_path -hold -from $core -to [concat $pcie $kr]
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
# the lane SRAM has a typical view only, so it takes 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# Port groups
set core_inputs [get_ports {core_tx_data_* core_tx_header_* core_tx_start_* core_tx_valid_*}]
set core_outputs [get_ports {core_rx_* core_tx_ready_*}]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set scan_inputs [get_ports scan_in_*]
set scan_outputs [get_ports scan_out_*]
set reset_inputs [get_ports {rst_core_n rst_pma_n_*}]

# Test interface
# In shift every port that carries data is timed against scan_clk with a
# fifth of its period on each side.
if {$mode eq "shift"} {
  set outside [at_mean_arrival scan_clk]
  set shift_budget [expr {0.2 * $scan_period}]
  set data_inputs [concat [get_ports phy_rx_data_*] $core_inputs $axi_inputs $scan_inputs]
  set data_outputs [concat [get_ports phy_tx_data_*] $core_outputs $axi_outputs $scan_outputs]
  set_input_delay {*}$outside -max $shift_budget $data_inputs
  set_input_delay {*}$outside -min 0.0 $data_inputs
  set_output_delay {*}$outside -max $shift_budget $data_outputs
  set_output_delay {*}$outside -min 0.0 $data_outputs
}

# PHY interface
# The PHY launches and captures its words on the word clock of the lane's
# quad at this block's pin, so the budgets count from that pin and not
# from the tree's arrival at the port registers.
if {$mode ne "shift"} {
  if {$mode eq "pcie"} {
    set phy_budget 350.0
  } else {
    set phy_budget 543.0
  }
  foreach quad $quads {
    set phy_inputs {}
    set phy_outputs {}
    for {set lane [expr {$quad * $lanes_per_quad}]} {$lane < ($quad + 1) * $lanes_per_quad} {incr lane} {
      lappend phy_inputs {*}[get_ports phy_rx_data_$lane]
      lappend phy_outputs {*}[get_ports phy_tx_data_$lane]
    }
    set_input_delay -clock pma_${mode}_$quad -max $phy_budget $phy_inputs
    set_input_delay -clock pma_${mode}_$quad -min 0.0 $phy_inputs
    set_output_delay -clock pma_${mode}_$quad -max $phy_budget $phy_outputs
    set_output_delay -clock pma_${mode}_$quad -min 0.0 $phy_outputs
  }
}

# Core lane words
# They count from the mean clk_core arrival at the top's own registers, to
# which the SoC balances its tree. With the quads linked flat their
# registers would join that mean, so flat timing takes the top's register
# nearest the mean of the top's own registers instead.
proc top_mean_arrival {clock} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_quad_* $name]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set divider 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set divider 1
      }
    }
    if {$divider} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    lappend arrivals [list $pin [expr {($early + $late) / 2.0}]]
  }
  set sum 0.0
  foreach entry $arrivals {
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  set mean [expr {$sum / [llength $arrivals]}]
  set nearest [lindex [lsort -real -index 1 [lmap entry $arrivals {list [lindex $entry 0] [expr {abs([lindex $entry 1] - $mean)}]}]] 0 0]
  return [list -clock $clock -reference_pin $nearest]
}

if {$mode ne "shift"} {
  if {[llength $flat_quads] && $tree_built} {
    set outside [top_mean_arrival clk_core]
  } else {
    set outside [at_mean_arrival clk_core]
  }
  set_input_delay {*}$outside -max 370.0 $core_inputs
  set_input_delay {*}$outside -min 0.0 $core_inputs
  set_output_delay {*}$outside -max 370.0 $core_outputs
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
  set_max_delay [expr {0.8 * $scan_period}] -to $scan_outputs
}

# AXI4-Lite
# The master runs on clk_cfg_out, so its budgets count from that pin.
if {$mode ne "shift"} {
  set_input_delay -clock clk_cfg_out -max 815.0 $axi_inputs
  set_input_delay -clock clk_cfg_out -min 0.0 $axi_inputs
  set_output_delay -clock clk_cfg_out -max 815.0 $axi_outputs
  set_output_delay -clock clk_cfg_out -min 0.0 $axi_outputs
}

# Asynchronous resets
# The resets are asserted at any time and released through synchronizers,
# so their paths are bounded to one clk_core period and carry no hold check.
set_max_delay -ignore_clock_latency -from $reset_inputs $core_period
# released through synchronizers, so no hold check
set_false_path -hold -from $reset_inputs
# Give the ports an arrival, since a bound from a port without one leaves
# the quads' rst_pma_n synchronizer inputs unconstrained in flat timing
if {$mode ne "shift"} {
  set_input_delay 0.0 -clock clk_core $reset_inputs
}

# PHY clocks of one quad
# The quad's timing view carries both PHY clocks at its PHY pins, while its
# rate switch passes only one of them, so no word ever goes from one to the
# other. Such paths of the view are bounded by the longer of the two
# periods, since the shorter one, less the KR port delay, is shorter than
# the view's own clock-to-output.
if {$mode ne "shift"} {
  foreach quad $quads {
    set pcie [get_clocks pma_pcie_$quad]
    set kr [get_clocks pma_kr_$quad]
    # PCIe words into the view's KR checks, never used together
    set_max_delay -ignore_clock_latency -from $pcie -to $kr $kr_period
    # unrelated clocks, no hold check
    set_false_path -hold -from $pcie -to $kr
    # KR words into the view's PCIe checks, never used together
    set_max_delay -ignore_clock_latency -from $kr -to $pcie $kr_period
    # unrelated clocks, no hold check
    set_false_path -hold -from $kr -to $pcie
  }
}
