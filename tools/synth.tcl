# gatesyn synthesis of one level

# The Makefile passes the level's sources, libraries and outputs in the
# environment (see tools/tools.mk).
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "synth.tcl: $name is not set"
  }
  return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
set threads [setting SYNTH_THREADS 4]
file mkdir $out
puts "synth: $top into $out with $threads threads"

set_thread_count $threads

# Libraries
# The first Vt named (RVT) reads first: it sets the units and gives the
# registers, clock gates and tie cells. Macros come last.
read_liberty {*}[setting SYNTH_LIBS]
if {[info exists ::env(SYNTH_MACRO_LIBS)] && $::env(SYNTH_MACRO_LIBS) ne ""} {
  read_liberty {*}$::env(SYNTH_MACRO_LIBS)
}
read_lef {*}[setting SYNTH_LEFS]

# Cells kept out of mapping
# Registers other than RVT, those without a scan twin (DFFHQx4, DFFLQx4),
# scan registers (swapped in after the floorplan), latches and clock gates
# are barred, as are the weakest cells, which crowd the pins.
set_dont_use {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
  SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*
  DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Sources
set rtl_options [list -top $top]
foreach folder [setting SYNTH_INCLUDE] {
  lappend rtl_options -include $folder
}
foreach name [setting SYNTH_DEFINES none] {
  if {$name ne "none"} {
    lappend rtl_options -define $name
  }
}
foreach module [setting SYNTH_BLACKBOX none] {
  if {$module ne "none"} {
    lappend rtl_options -blackbox $module
  }
}
read_rtl {*}$rtl_options {*}[setting SYNTH_FILES]

# Registers as written
# Every register keeps its name and polarity, and constant or equal ones
# stay, so that the sign-off RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints of the main mode
set ::env(SIGNOFF_MODE) [setting SYNTH_MODE pcie]
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# Port budgets count from the mean clock arrival at the registers, so the
# clock tree is taken to add no latency at the ports either.
set_clock_latency 0 [all_clocks]

# Keep the instantiated kit cells
# Clock gates, clock muxes, the divider buffer and the rate switch are
# named by the constraints and must reach layout as written.
set placed_cells {}
foreach cell [get_cells *] {
  if {[string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
    lappend placed_cells $cell
  }
}
if {[llength $placed_cells]} {
  set_dont_touch $placed_cells
}
puts "synth: [llength $placed_cells] instantiated kit cells kept"

# Synthesize
# The stages and the reference guide the equivalence check of this netlist.
synthesize -stages $out/stages
write_netlist $out/synth.v
write_register_record $out/registers.tsv
write_reference -findings $out/reference.findings $out/reference.v

# Reports
report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 20 > $out/timing.rpt
report_self_check > $out/self_check.rpt

# Count cells by kind and threshold voltage
array set count {
  total 0 logic 0 registers 0 buffers 0 inverters 0 ties 0 clock_gates 0 macros 0
  rvt 0 lvt 0 slvt 0
}
set registers [all_registers -cells]
foreach register $registers {
  set is_register([get_full_name $register]) 1
}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro] || ![string match *_ASAP7_75t_* $master]} {
    incr count(macros)
    continue
  }
  incr count(total)
  if {[string match *_ASAP7_75t_SL $master]} {
    incr count(slvt)
  } elseif {[string match *_ASAP7_75t_L $master]} {
    incr count(lvt)
  } else {
    incr count(rvt)
  }
  if {[info exists is_register([get_full_name $cell])]} {
    incr count(registers)
  } elseif {[string match ICG* $master]} {
    incr count(clock_gates)
  } elseif {[string match TIE* $master]} {
    incr count(ties)
    continue
  } elseif {[get_property $cell is_buffer]} {
    incr count(buffers)
    continue
  } elseif {[get_property $cell is_inverter]} {
    incr count(inverters)
  }
  incr count(logic)
}
set slvt_share [expr {$count(total) ? 100.0 * $count(slvt) / $count(total) : 0.0}]

set report [open $out/cells.rpt w]
puts $report "level       $top"
puts $report "cells       $count(total)"
puts $report "logic       $count(logic)"
puts $report "registers   $count(registers)"
puts $report "buffers     $count(buffers)"
puts $report "inverters   $count(inverters)"
puts $report "ties        $count(ties)"
puts $report "clock_gates $count(clock_gates)"
puts $report "macros      $count(macros)"
puts $report "rvt         $count(rvt)"
puts $report "lvt         $count(lvt)"
puts $report "slvt        $count(slvt)"
puts $report [format "slvt_pct    %.1f" $slvt_share]
close $report
puts [format "synth: %d cells, %d logic, %d registers, %d buffers, SLVT %.1f%%" \
  $count(total) $count(logic) $count(registers) $count(buffers) $slvt_share]
