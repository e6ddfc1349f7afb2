# Scan register swap

source [file join [file dirname [info script]] setup.tcl]
set stage scan_swap
file mkdir $build_dir/$level/$stage

# Read the kit and the netlist
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
if {$level eq "hankora_pcs"} {
    read_lef $sram_lef
    read_lef [stage_file abstract lef $partition]
}
read_libraries
read_verilog $build_dir/$level/synth/synth.v
link_design $level

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Find the raw PHY clock nets, whose registers stay off the chains
set raw_clock_nets {}
foreach port $scan_raw_clocks {
    lappend raw_clock_nets [[$block findBTerm $port] getNet]
}

proc kept_off {inst} {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $::scan_keep_off {
        if {[string match $pattern $name]} {
            return "name $pattern"
        }
    }
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [lsearch -exact $::raw_clock_nets [$clock getNet]] >= 0} {
        return "raw clock [[$clock getNet] getName]"
    }
    return ""
}

# Swap the remaining flops for their scan twins
set report [open $build_dir/$level/$stage/scan_swap.rpt w]
set swapped 0
set kept 0
set missing 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $master]} {
        continue
    }
    set reason [kept_off $inst]
    if {$reason ne ""} {
        puts $report "kept off  [$inst getName]  $master  $reason"
        incr kept
        continue
    }
    if {![regexp $scan_twin_pattern $master -> drive vt]} {
        puts $report "no twin   [$inst getName]  $master"
        incr missing
        continue
    }
    set twin [$db findMaster [format $scan_twin_format $drive $vt]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts $report "swapped $swapped, kept off $kept, without a twin $missing"
close $report
puts "scan_swap: swapped $swapped registers, kept $kept off the chains, $missing without a scan twin"
if {$missing > 0} {
    puts "scan_swap: registers without a scan twin are listed in scan_swap.rpt"
    exit 1
}

save_stage $stage
