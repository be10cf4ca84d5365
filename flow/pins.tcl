# Atomic engine pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set keepout 20.0
set corner_gap 1.0
set north_gap 0.5
set pitch 0.048
set track_offset 0.012
set pin_length 0.192

# Bus bits in ascending order
proc bus {name width} {
    set bits {}
    for {set index 0} {$index < $width} {incr index} {
        lappend bits "$name\[$index\]"
    }
    return $bits
}

# Place one edge from a start track, stepping by the tracks given for each
# slot. A spare slot stays empty but is listed.
proc place_edge {edge layer start_track slot_tracks names order_file} {
    upvar pitch pitch track_offset track_offset pin_length pin_length die_width die_width die_height die_height
    set track $start_track
    set slot 0
    foreach name $names {
        set along [expr {$track_offset + $track * $pitch}]
        switch $edge {
            north {set x $along; set y [expr {$die_height - $pin_length / 2}]; set size [list 0.024 $pin_length]}
            south {set x $along; set y [expr {$pin_length / 2}]; set size [list 0.024 $pin_length]}
            east {set x [expr {$die_width - $pin_length / 2}]; set y $along; set size [list $pin_length 0.024]}
            west {set x [expr {$pin_length / 2}]; set y $along; set size [list $pin_length 0.024]}
        }
        if {$name ne "spare"} {
            place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
        }
        puts $order_file [format "%s,%d,%s,%s,%.3f,%.3f" $edge $slot $name $layer $x $y]
        if {$slot < [llength $slot_tracks]} {
            set track [expr {$track + [lindex $slot_tracks $slot]}]
        }
        incr slot
    }
}

# Spread pins evenly over whole tracks between two positions
proc spread {count first_track last_track} {
    set steps {}
    set previous $first_track
    for {set index 1} {$index <= $count} {incr index} {
        set next [expr {$first_track + int(round(double($index) * ($last_track - $first_track) / $count))}]
        lappend steps [expr {$next - $previous}]
        set previous $next
    }
    return $steps
}

set order_file [open $::env(RESULTS_DIR)/pin_order.csv w]
puts $order_file "edge,slot,pin,layer,x_um,y_um"

# North: data array in word order, read and write bits of each codeword side by side
set west_words {}
set east_words {}
for {set word 0} {$word < 8} {incr word} {
    set pairs {}
    for {set bit 0} {$bit < 72} {incr bit} {
        set index [expr {72 * $word + $bit}]
        lappend pairs "da_rdata\[$index\]" "da_wdata\[$index\]"
    }
    if {$word < 4} {
        lappend west_words {*}$pairs
    } else {
        lappend east_words {*}$pairs
    }
}
set controls [concat [bus da_rd_addr 16] da_rd_valid da_rd_ready da_rdata_valid da_rdata_ready \
    [bus da_wr_addr 16] da_wr_valid da_wr_ready]
set used [expr {[llength $west_words] + [llength $east_words] + [llength $controls]}]
set first_track [expr {int(ceil(($north_gap - $track_offset) / $pitch))}]
set last_track [expr {int(floor(($die_width - $keepout - $north_gap - $track_offset) / $pitch))}]
set tracks_per_slot 4
set slots [expr {($last_track - $first_track) / $tracks_per_slot + 1}]
if {$slots < $used} {
    set tracks_per_slot 3
    set slots [expr {($last_track - $first_track) / $tracks_per_slot + 1}]
    utl::warn FLW 911 "The north edge takes $used data-array pins only at one every three M5 tracks."
}
if {$slots < $used} {
    utl::error FLW 912 "The north edge has $slots slots for $used data-array pins."
}

# Put half the spares beside the controls in the middle, the rest at the ends
set spares [expr {$slots - $used}]
set middle_spares [expr {$spares / 2}]
set end_spares [expr {$spares - $middle_spares}]
set north [concat \
    [lrepeat [expr {$end_spares / 2}] spare] $west_words \
    [lrepeat [expr {$middle_spares / 2}] spare] $controls \
    [lrepeat [expr {$middle_spares - $middle_spares / 2}] spare] $east_words \
    [lrepeat [expr {$end_spares - $end_spares / 2}] spare]]
place_edge north M5 $first_track [lrepeat [llength $north] $tracks_per_slot] $north $order_file
puts "Pins: north $used data-array pins in $slots slots, one every $tracks_per_slot M5 tracks, $spares spare"

# South: mesh channels west to east, clock and reset at the centre
set receive [concat mesh_rx_linkactivereq mesh_rx_linkactiveack \
    [bus mesh_req_in_flit 128] mesh_req_in_flitv mesh_req_in_lcrdv \
    [bus mesh_rsp_in_flit 64] mesh_rsp_in_flitv mesh_rsp_in_lcrdv \
    [bus mesh_snp_out_flit 96] mesh_snp_out_flitv mesh_snp_out_lcrdv \
    [bus mesh_dat_in_flit 360] mesh_dat_in_flitv mesh_dat_in_lcrdv]
set transmit [concat \
    [bus mesh_dat_out_flit 360] mesh_dat_out_flitv mesh_dat_out_lcrdv \
    [bus mesh_rsp_out_flit 64] mesh_rsp_out_flitv mesh_rsp_out_lcrdv \
    mesh_tx_linkactivereq mesh_tx_linkactiveack]
set first_track [expr {int(ceil(($corner_gap - $track_offset) / $pitch))}]
set centre_track [expr {int(round(($die_width / 2 - $track_offset) / $pitch))}]
set last_track [expr {int(floor(($die_width - $corner_gap - $track_offset) / $pitch))}]
set west_end [expr {$centre_track - 8}]
set east_start [expr {$centre_track + 8}]
set steps [spread [expr {[llength $receive] - 1}] $first_track $west_end]
lappend steps [expr {$centre_track - 2 - $west_end}] 4 [expr {$east_start - $centre_track - 2}]
lappend steps {*}[spread [expr {[llength $transmit] - 1}] $east_start $last_track]
set south [concat $receive clk rst_n $transmit]
place_edge south M5 $first_track $steps $south $order_file
puts "Pins: south [llength $south] pins, clk and rst_n at x [format %.2f [expr {$track_offset + $centre_track * $pitch}]] um"

# West: tag pipeline, centred
set tag [concat [bus tag_handoff 128] tag_valid tag_ready \
    [bus tag_release_addr 42] [bus tag_release_count 9] tag_release_valid tag_release_ready]
set span [expr {4 * ([llength $tag] - 1)}]
set start [expr {int(round(($die_height / 2 - $track_offset) / $pitch)) - $span / 2}]
place_edge west M4 $start [lrepeat [llength $tag] 4] $tag $order_file
puts "Pins: west [llength $tag] tag pipeline pins"

# East, north to south below the keep-out: APB, its clock and reset, then test
set apb [concat pclk presetn [bus apb_paddr 12] apb_psel apb_penable apb_pwrite \
    [bus apb_pwdata 32] [bus apb_pstrb 4] [bus apb_prdata 32] apb_pready apb_pslverr \
    {test_scan_in[16]} {test_scan_out[16]}]
set top_track [expr {int(floor(($die_height - $keepout - $corner_gap - $track_offset) / $pitch))}]
set apb_start [expr {$top_track - 4 * ([llength $apb] - 1)}]
place_edge east M4 $apb_start [lrepeat [llength $apb] 4] [lreverse $apb] $order_file

# Spread the clk chains from the south corner up to the APB group, chain 0 lowest
set test [list test_mode test_scan_en]
for {set chain 0} {$chain < 16} {incr chain} {
    lappend test "test_scan_in\[$chain\]" "test_scan_out\[$chain\]"
}
set test_end [expr {$apb_start - 16}]
set steps [spread [expr {[llength $test] - 1}] $first_track $test_end]
place_edge east M4 $first_track $steps $test $order_file
puts "Pins: east [expr {[llength $apb] + [llength $test]}] APB and test pins"

close $order_file
