# Scan chain trace and shift bench

set check_name scan_chains
source [file join [file dirname [file normalize [info script]]] views.tcl]
set level $::env(CHECK_LEVEL)
set out [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "$build/checks"}]/scan/$level
file mkdir $out
set length_limit 1500
set margin_bits 256

# Link the level, the top with the quads' netlists in place
read_corner_libraries slow
read_verilog [final_file $quad .v]
if {$level eq $top} {
    read_verilog [final_file $top .v]
}
link_design $level
set block [ord::get_db_block]
puts "$check_name: $level linked from its final netlists"

proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# Find what a net feeds on the chain: the next scan input or a scan output
# port, through buffers, inverters and lockup latches
proc chain_targets {start} {
    set targets {}
    set queue [list [list $start 0]]
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue entry]
        lassign $entry net inverted
        if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out_* [$bterm getName]]} {
                lappend targets [list port [$bterm getName] $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "SI"} {
                lappend targets [list register $inst $inverted]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                lappend queue [list [[$inst findITerm Y] getNet] $inverted]
            } elseif {[string match INV* $master]} {
                lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
            } elseif {[regexp {^D[HL]L} $master] && $pin eq "D"} {
                lappend queue [list [[$inst findITerm Q] getNet] $inverted]
            }
        }
    }
    return $targets
}

# Trace every chain from its scan_in port to its scan_out port
set chain_count 0
while {[$block findBTerm scan_in_$chain_count] ne "NULL"} {
    incr chain_count
}
if {$chain_count == 0} {
    fail "$level has no scan_in ports"
}
set on_chain {}
set chains {}
set problems 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm scan_in_$chain] getNet]
    set length 0
    set inverted 0
    set first ""
    set last ""
    set end ""
    while {1} {
        set targets [chain_targets $net]
        if {[llength $targets] != 1} {
            set where [expr {$last eq "" ? "scan_in_$chain" : [plain_name $last]}]
            set end "[llength $targets] chain inputs after $where"
            break
        }
        lassign [lindex $targets 0] kind target through_inverted
        set inverted [expr {$inverted ^ $through_inverted}]
        if {$kind eq "port"} {
            set end $target
            break
        }
        if {[dict exists $on_chain [$target getId]]} {
            set end "[plain_name $target] met twice"
            break
        }
        dict set on_chain [$target getId] $chain
        if {[string match SDFL* [[$target getMaster] getName]]} {
            set end "falling-edge register [plain_name $target], which the bench does not shift"
            break
        }
        if {$first eq ""} {
            set first $target
        }
        set last $target
        incr length
        # the scan register stores its input and drives QN
        set inverted [expr {!$inverted}]
        set net [[$target findITerm QN] getNet]
    }
    if {$end ne "scan_out_$chain" || $length == 0 || $length > $length_limit} {
        incr problems
        puts "$check_name: chain $chain FAIL: $length registers, ends at $end"
    } else {
        puts [format "%s: chain %2d  %4d registers%s" $check_name $chain $length [expr {$inverted ? ", inverting" : ""}]]
    }
    lappend chains [list $chain $length $inverted [expr {$first eq "" ? "-" : [plain_name $first]}] \
        [expr {$last eq "" ? "-" : [plain_name $last]}]]
}

# Every scan register must be on a chain
set scan_registers 0
set off_chain {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_registers
        if {![dict exists $on_chain [$inst getId]]} {
            lappend off_chain [plain_name $inst]
        }
    }
}
if {[llength $off_chain] > 0} {
    incr problems
    puts "$check_name: [llength $off_chain] scan registers are on no chain, such as [lrange $off_chain 0 2]"
}
puts "$check_name: $level has $chain_count chains over [dict size $on_chain] of $scan_registers scan registers"

# Record the chains
set table [open $out/chains.tsv w]
puts $table "chain\tlength\tinverting\tfirst\tlast"
foreach entry $chains {
    puts $table [join $entry \t]
}
close $table
if {$problems > 0} {
    fail "$problems chain faults in $level"
}

# Write the shift bench: every input held, scan_clk shifting, all chains at once
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set base $name
    set index ""
    regexp {^(.*)\[(\d+)\]$} $name -> base index
    if {![dict exists $ports $base]} {
        dict set ports $base [list [$bterm getIoType] {}]
    }
    if {$index ne ""} {
        dict set ports $base [list [$bterm getIoType] [concat [lindex [dict get $ports $base] 1] $index]]
    }
}
set held_high {scan_mode scan_en rst_core_n core_rst_n}
set clocked [expr {$level eq $quad ? {scan_clk clk_core} : {scan_clk}}]
set longest [tcl::mathfunc::max {*}[lmap entry $chains {lindex $entry 1}]]

set bench [open $out/scan_bench.sv w]
puts $bench "// Scan shift bench of $level, written by scripts/checks/scan_chains.tcl"
puts $bench "`timescale 1ns/1ps"
puts $bench "module scan_bench;"
puts $bench "  localparam int CHAINS = $chain_count;"
puts $bench "  localparam int CYCLES = [expr {$longest + $margin_bits}];"
puts $bench "  localparam int LENGTH \[CHAINS\] = '{[join [lmap entry $chains {lindex $entry 1}] {, }]};"
puts $bench "  localparam bit INVERTING \[CHAINS\] = '{[join [lmap entry $chains {lindex $entry 2}] {, }]};"
puts $bench "  logic shift_clock = 1'b0;"
puts $bench "  logic \[CHAINS-1:0\] chain_in = '0;"
puts $bench "  logic \[CHAINS-1:0\] chain_out;"
set connections {}
dict for {base entry} $ports {
    lassign $entry direction indices
    set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
    if {$direction eq "INPUT"} {
        if {$base in $clocked} {
            puts $bench "  wire $range$base = shift_clock;"
        } elseif {[regexp {^scan_in_(\d+)$} $base -> chain]} {
            puts $bench "  wire $range$base = chain_in\[$chain\];"
        } elseif {$base in $held_high || [string match rst_pma_n* $base]} {
            puts $bench "  wire $range$base = '1;"
        } else {
            puts $bench "  wire $range$base = '0;"
        }
    } else {
        puts $bench "  wire $range$base;"
        if {[regexp {^scan_out_(\d+)$} $base -> chain]} {
            puts $bench "  assign chain_out\[$chain\] = $base;"
        }
    }
    lappend connections "    .$base\($base\)"
}
puts $bench "  $level dut (\n[join $connections ",\n"]\n  );"
puts $bench {
  bit pattern [CHAINS][CYCLES];
  int errors [CHAINS];

  // Shift a random pattern through every chain and compare what leaves
  initial begin
    int failed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = 1'($urandom);
      end
    end
    $display("scan_shift: %0d chains, %0d shift cycles", CHAINS, CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        chain_in[chain] = pattern[chain][cycle];
      end
      #2.5 shift_clock = 1'b1;
      #1.25;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= LENGTH[chain]) begin
          if (chain_out[chain] !== (pattern[chain][cycle + 1 - LENGTH[chain]] ^ INVERTING[chain])) begin
            if (errors[chain] == 0) begin
              $display("scan_shift: chain %0d differs first at bit %0d", chain, cycle + 1 - LENGTH[chain]);
            end
            errors[chain]++;
          end
        end
      end
      #1.25 shift_clock = 1'b0;
    end
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d, %0d registers, %0d bits compared, %0d wrong",
               chain, LENGTH[chain], CYCLES + 1 - LENGTH[chain], errors[chain]);
      if (errors[chain] != 0) failed++;
    end
    if (failed != 0) $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    else $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end
endmodule}
close $bench
puts "$check_name: wrote $out/chains.tsv and $out/scan_bench.sv"
