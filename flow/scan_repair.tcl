# Scan enable tree and scan input hold

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Keep the command corner, which the slew reports below switch
set scan_scene [sta::cmd_scene]

proc scan_slew {pin corner} {
    sta::set_cmd_scene [sta::find_scene $corner]
    return [get_property $pin slew_max]
}

proc scan_slew_report {label} {
    sta::find_delays
    foreach name {SE ENA} {
        set pins [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == $name"]
        set worst 0.0
        set over 0
        foreach pin $pins {
            set slew [scan_slew $pin slow]
            if {$slew > $::scan_slew_limit} {
                incr over
            }
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
        puts [format "Scan: %s, clock gate %s slew at the slow corner %.1f ps at worst (%s), %d of %d over %.0f ps" \
            $label $name $worst $worst_pin $over [llength $pins] $::scan_slew_limit]
    }
}

# Bisect placed items, given as {object x y}, into groups of at most limit
proc scan_groups {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lsort -integer [lmap item $items {lindex $item 1}]]
    set ys [lsort -integer [lmap item $items {lindex $item 2}]]
    set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set groups [expr {([llength $items] + $limit - 1) / $limit}]
    set first [expr {([llength $items] * ($groups / 2)) / $groups}]
    return [concat [scan_groups [lrange $sorted 0 [expr {$first - 1}]] $limit] \
        [scan_groups [lrange $sorted $first end] $limit]]
}

# The ASAP7 Liberty limit, in ps
set ::scan_slew_limit 320.0
scan_slew_report "before the repair"

# Collect the scan enable loads below the buffers that placement gave it.
# repair_design had chained about 600 buffers up to 42 deep, and the split
# clock gates' SE pins at the far ends read 0.39 ns at sign-off (0.32 allowed).
set port_net [[$block findBTerm test_scan_en] getNet]
set sinks {}
set old_buffers {}
set nets [list $port_net]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            lappend old_buffers $inst
            lappend nets [[$inst findITerm Y] getNet]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            utl::error FLW 941 "Inverter [$inst getName] below test_scan_en."
        } else {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm $x $y]
        }
    }
}

# Take the old buffers out and hang every load on the port
foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $port_net
}
foreach inst $old_buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

# Build the tree from the loads up. Leaves drive 32 loads in about 10 um; the
# levels above drive 8 and then 4 buffers each, so that no net spans more
# than a quarter of the die. A buffer stands at the middle of its loads.
set levels {
    {32 BUFx6f_ASAP7_75t_R}
    {8 BUFx8_ASAP7_75t_R}
    {4 BUFx12_ASAP7_75t_R}
}
set items $sinks
set level 0
set added 0
set tree_nets {}
while {1} {
    lassign [lindex $levels [expr {min($level, [llength $levels] - 1)}]] limit cell
    set master [[ord::get_db] findMaster $cell]
    set next {}
    foreach group [scan_groups $items $limit] {
        set buffer [odb::dbInst_create $block $master "scan_enable_buffer_$added"]
        set net [odb::dbNet_create $block "scan_enable_net_$added"]
        lappend tree_nets $net
        incr added
        set sum_x 0
        set sum_y 0
        foreach item $group {
            lassign $item iterm x y
            $iterm disconnect
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $group] - [$master getWidth] / 2}]
        set y [expr {$sum_y / [llength $group] - [$master getHeight] / 2}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm Y] connect $net
        set input [$buffer findITerm A]
        $input connect $port_net
        lappend next [list $input [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
    }
    puts "Scan: enable level $level, [llength $next] $cell for [llength $items] loads"
    set items $next
    incr level
    if {[llength $items] == 1} {
        break
    }
}

# Drive the top of the tree from a buffer beside the port, since the port's
# own driver would see the whole wire to the middle of the die
set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
set root [odb::dbInst_create $block $master "scan_enable_buffer_$added"]
set net [odb::dbNet_create $block "scan_enable_net_$added"]
lappend tree_nets $net
incr added
[lindex $items 0 0] disconnect
[lindex $items 0 0] connect $net
[$root findITerm Y] connect $net
[$root findITerm A] connect $port_net
set pin_box [[$block findBTerm test_scan_en] getBBox]
set core [$block getCoreArea]
set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
$root setLocation $x $y
$root setPlacementStatus PLACED
puts "Scan: [llength $old_buffers] scan enable buffers replaced by $added for [llength $sinks] loads"
estimate_parasitics -placement

# Repair the tree's nets and the clock gate enable nets that come near the
# slew limit, to a margin of a fifth. The tree stage moves the split gates
# after placement repair, and on the first detailed-route iteration of bec6c8b
# eleven ENA pins read up to 0.355 ns with extracted wires where the placement
# estimate had read under 0.32. The tree's top net runs from the port to the
# middle of the die and needs repeaters.
sta::find_delays
set repair_nets [dict create]
set pins [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == ENA"]
foreach net $tree_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
}
foreach pin $pins {
    if {[scan_slew $pin slow] > 0.8 * $::scan_slew_limit} {
        set net [get_nets -of_objects $pin]
        dict set repair_nets [get_full_name $net] $net
    }
}
foreach net [dict values $repair_nets] {
    rsz::repair_net_cmd $net 0 20 20
}
puts "Scan: [dict size $repair_nets] scan enable and clock gate enable nets repaired to 80% of the slew limit"
estimate_parasitics -placement
scan_slew_report "after the repair"

# Delay each scan input at its port until its hold slack reaches the margin at
# both corners. The input delay counts from the mean clock arrival, and the
# first flop of a chain can be clocked well after it (test_scan_in[8] ended at
# a flop 173 ps late and missed hold by 65.6 ps at global route of bec6c8b).
# The cells line up from the pin towards the chain, 1.5 um apart.
set hold_target [expr {2.0 * $::env(HOLD_SLACK_MARGIN)}]
set hold_cell [[ord::get_db] findMaster HB2xp67_ASAP7_75t_R]
set hold_limit 8
set hold_added 0

proc scan_input_slack {port kind args} {
    set path [find_timing_paths -from $port -path_delay $kind {*}$args]
    if {![llength $path]} {
        return 1e9
    }
    return [get_property $path slack]
}

set names {}
foreach bterm [$block getBTerms] {
    if {[string match {test_scan_in*} [$bterm getName]]} {
        lappend names [$bterm getName]
    }
}
set names [lsort -dictionary $names]
set gain [dict create]
set slack [dict create]
set cells_of [dict create]
foreach name $names {
    dict set slack $name [scan_input_slack [get_ports $name] min]
    dict set cells_of $name {}
}
for {set round 0} {$round < 4} {incr round} {
    set changed {}
    foreach name $names {
        set hold [dict get $slack $name]
        set cells [dict get $cells_of $name]
        if {$hold >= $hold_target || [llength $cells] >= $hold_limit} {
            continue
        }

        # Size the step from what the cells so far gave
        if {[dict exists $gain $name]} {
            set count [expr {int(ceil(($hold_target - $hold) / max([dict get $gain $name], 5.0)))}]
        } else {
            set count 1
        }
        set count [expr {min($count, $hold_limit - [llength $cells])}]

        # Find where the chain of cells ends and which way the first load lies
        set bterm [$block findBTerm $name]
        set pin_box [$bterm getBBox]
        set x0 [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y0 [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set tail [$bterm getNet]
        if {[llength $cells]} {
            set tail [[[lindex $cells end] findITerm Y] getNet]
        }
        set x1 $x0
        set y1 $y0
        foreach iterm [$tail getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x1 y1
                break
            }
        }
        set length [expr {max(hypot($x1 - $x0, $y1 - $y0), 1.0)}]

        # Add the cells at the end of the chain, ahead of its loads
        for {set index 0} {$index < $count} {incr index} {
            set cell [odb::dbInst_create $block $hold_cell "scan_in_hold_$hold_added"]
            set output [odb::dbNet_create $block "scan_in_hold_net_$hold_added"]
            incr hold_added
            foreach iterm [$tail getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm disconnect
                    $iterm connect $output
                }
            }
            [$cell findITerm A] connect $tail
            [$cell findITerm Y] connect $output
            set distance [expr {min((3.0 + 1.5 * [llength $cells]) * $dbu, $length)}]
            set x [expr {int($x0 + ($x1 - $x0) * $distance / $length)}]
            set y [expr {int($y0 + ($y1 - $y0) * $distance / $length)}]
            set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$hold_cell getWidth])}]
            set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$hold_cell getHeight])}]
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            lappend cells $cell
            set tail $output
        }
        dict set cells_of $name $cells
        lappend changed $name $count
    }
    if {![llength $changed]} {
        break
    }
    estimate_parasitics -placement
    foreach {name count} $changed {
        set hold [scan_input_slack [get_ports $name] min]
        dict set gain $name [expr {($hold - [dict get $slack $name]) / $count}]
        dict set slack $name $hold
    }
    puts "Scan: hold round $round, [expr {[llength $changed] / 2}] scan inputs delayed"
}

foreach name $names {
    set port [get_ports $name]
    puts [format "Scan: %s hold %.1f ps slow, %.1f ps fast, setup %.1f ps slow, %d delay cells" $name \
        [scan_input_slack $port min -corner slow] [scan_input_slack $port min -corner fast] \
        [scan_input_slack $port max -corner slow] [llength [dict get $cells_of $name]]]
}
puts "Scan: $hold_added delay cells on the scan inputs"
sta::set_cmd_scene $scan_scene
