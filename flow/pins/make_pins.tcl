#!/usr/bin/env tclsh
# Pin order generator

# Each line of a .pins file is: edge layer segment pin. Pins are listed from
# west to east, and the floorplan spreads each segment's pins in that order.

set lanes_per_quad 4
set quads 4
set out_dir [file dirname [file normalize [info script]]]

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

proc emit {channel edge layer segment pins} {
    foreach pin $pins {
        puts $channel "$edge $layer $segment $pin"
    }
}

# Core word of one lane, receive then transmit
proc core_word {lane with_quad_fields} {
    set pins [concat [bus core_rx_data_$lane 64] [bus core_rx_header_$lane 2] \
        core_rx_start_$lane core_rx_valid_$lane]
    if {$with_quad_fields} {
        lappend pins core_rx_skp_$lane core_rx_last_$lane
        set pins [concat $pins [bus core_rx_syndrome_$lane 32]]
    }
    set pins [concat $pins [bus core_tx_data_$lane 64] [bus core_tx_header_$lane 2] \
        core_tx_start_$lane core_tx_valid_$lane core_tx_ready_$lane]
    return $pins
}

proc scan_ports {chains} {
    set pins {scan_clk scan_mode scan_en}
    for {set n 0} {$n < $chains} {incr n} {
        lappend pins scan_in_$n scan_out_$n
    }
    return $pins
}

# Write the quad: PHY words south, clk_core ports north
set channel [open $out_dir/pcs_quad.pins w]
puts $channel "# pcs_quad pin order: edge layer segment pin, west to east"
for {set lane 0} {$lane < $lanes_per_quad} {incr lane} {
    if {$lane == $lanes_per_quad / 2} {
        emit $channel south M5 clock {pma_pcie pma_kr rst_pma_n}
    }
    emit $channel south M5 phy_$lane [concat [bus phy_rx_data_$lane 16] [bus phy_tx_data_$lane 16]]
}
for {set lane 0} {$lane < $lanes_per_quad} {incr lane} {
    if {$lane == $lanes_per_quad / 2} {
        emit $channel north M5 centre [concat {clk_core core_rst_n rate_kr rate_is_kr rate_busy} [scan_ports 12]]
    }
    set pins [concat [core_word $lane 1] "tx_enable\[$lane\]" \
        [lrange [bus tx_seed_index [expr {3 * $lanes_per_quad}]] [expr {3 * $lane}] [expr {3 * $lane + 2}]] \
        "block_lock\[$lane\]"]
    emit $channel north M5 core_$lane $pins
}
close $channel

# Write the top: each physical lane's PHY word, then its core word, over its quad
set channel [open $out_dir/hankora_pcs.pins w]
puts $channel "# hankora_pcs pin order: edge layer segment pin, west to east"
for {set quad 0} {$quad < $quads} {incr quad} {
    if {$quad == $quads / 2} {
        emit $channel south M5 centre {clk_core rst_core_n}
    }
    for {set local 0} {$local < $lanes_per_quad} {incr local} {
        set lane [expr {$quad * $lanes_per_quad + $local}]
        if {$local == $lanes_per_quad / 2} {
            emit $channel south M5 clock_$quad [list pma_pcie_$quad pma_kr_$quad rst_pma_n_$quad]
        }
        emit $channel south M5 phy_$lane [concat [bus phy_rx_data_$lane 16] [bus phy_tx_data_$lane 16]]
        emit $channel south M7 core_$lane [core_word $lane 0]
    }
}
set axi [concat [bus s_axi_awaddr 12] s_axi_awvalid s_axi_awready [bus s_axi_wdata 32] \
    [bus s_axi_wstrb 4] s_axi_wvalid s_axi_wready [bus s_axi_bresp 2] s_axi_bvalid s_axi_bready \
    [bus s_axi_araddr 12] s_axi_arvalid s_axi_arready [bus s_axi_rdata 32] [bus s_axi_rresp 2] \
    s_axi_rvalid s_axi_rready]
emit $channel north M5 centre [concat $axi clk_cfg_out [scan_ports 68]]
close $channel
puts "make_pins: wrote $out_dir/pcs_quad.pins and $out_dir/hankora_pcs.pins"
