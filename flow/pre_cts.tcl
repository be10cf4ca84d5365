# Clock tree preparation

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M5, where the trunk routes. The kit's clock figure
# (51 ohm/um) is for the lower layers, and M5 has 19.
set_wire_rc -clock -layer M5

# Find the block clock gate
set block_gate ""
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match u_block_gate.* [$inst getName]]} {
        set block_gate $inst
    }
}
if {$block_gate eq ""} {
    utl::error FLW 931 "No block clock gate (u_block_gate) found."
}
set clock_net [[$block_gate findITerm CLK] getNet]
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]


# Put the flops that hang straight on a net behind buffers of at most limit
# flops each, placed among them and split by extent as the gates are
proc group_flops {net prefix limit} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set loads {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || ![$master isSequential] || [$master isBlock] \
                || [string match ICG* [$master getName]]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
    }
    set index 0
    foreach group [split_loads $loads $limit $::clock_group_span] {
        set pins {}
        set sum_x 0.0
        set sum_y 0.0
        foreach load $group {
            lassign $load iterm x y
            lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set size [llength $group]
        insert_buffer -buffer_cell $::clock_group_cell -load_pins $pins \
            -location [list [expr {$sum_x / $size / $dbu}] [expr {$sum_y / $size / $dbu}]] \
            -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
        incr index
    }
    return $index
}

# Split the unit gates whose flops lie far apart. The tree builder gives a
# gate over about 60 x 60 um of flops a third buffer level, and on bec6c8b the r-stage
# gate (61 flops over 141 x 56 um) drove r_slot[1] from 104 um away, at a
# typical-corner clock slew of 94.8 ps.
set ::clock_gate_max_span 100
set ::clock_gate_copy_suffix _part
source $::env(CLOCK_GATE_SPLIT_TCL)

# Give the flops without a unit gate a buffer in the gate's place, so that
# every flop sits exactly one gate or buffer below the trunk. Otherwise the
# tree builder pads the shallow branches with chains of delay buffers (276 on
# the tree of bec6c8b, up to 24 in series), which set the insertion delay of
# the whole tree. A gate that drives another gate gets the same buffers for
# its own flops, so that its flops and the inner gate's stay level. The tree
# builder skips a net that already holds a cell of its buffer list (CTS-0105),
# so these buffers are of other cells.
set ::clock_group_cell BUFx4f_ASAP7_75t_L
set ::clock_group_span [expr {$::clock_gate_max_span * $dbu}]
set group_limit [expr {[info exists ::env(CLOCK_GATE_MAX_SINKS)] ? $::env(CLOCK_GATE_MAX_SINKS) : 64}]
set core_net [[$block_gate findITerm GCLK] getNet]
set core_groups [group_flops $core_net clock_core_group $group_limit]
set free_groups [group_flops $clock_net clock_free_group $group_limit]
puts "Clock: flops without a unit gate in $core_groups groups behind the block gate and $free_groups ungated"
set outer 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || $inst eq $block_gate} {
        continue
    }
    set output [[$inst findITerm GCLK] getNet]
    set inner 0
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            incr inner
        }
    }
    if {$inner} {
        set groups [group_flops $output clock_outer${outer}_group $group_limit]
        incr outer
        puts "Clock: [$inst getName] drives $inner gates, its own flops in $groups groups"
    }
}

# Hang the x_line and wl gates on one buffer, so that both ends of the x_line
# to wl_data loop share the tree down to it. On the tree of 9bc14de they hung
# below different halves of the first split, and the loop got 18.6 ps of
# reconvergence credit at global route. The clock balance lifts the buffer to
# a higher net of the tree once it is built (flow/balance_clock.tcl).
set loop_pins {}
set loop_x 0.0
set loop_y 0.0
foreach iterm [$core_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match ICG* [[$inst getMaster] getName]] \
            || ![regexp {^u_execution_pipeline\.u_(x_line|wl)_gate\.} [$inst getName]]} {
        continue
    }
    lassign [$iterm getAvgXY] found x y
    set loop_x [expr {$loop_x + $x}]
    set loop_y [expr {$loop_y + $y}]
    lappend loop_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
}
if {[llength $loop_pins] < 2} {
    utl::error FLW 933 "Found [llength $loop_pins] x_line and wl gates on the core clock, expected at least 2."
}
set loop_x [expr {$loop_x / [llength $loop_pins] / $dbu}]
set loop_y [expr {$loop_y / [llength $loop_pins] / $dbu}]
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins $loop_pins -location [list $loop_x $loop_y] \
    -buffer_name clock_loop_root -net_name clock_loop
puts [format "Clock: %d x_line and wl gates behind clock_loop_root at %.1f %.1f um" [llength $loop_pins] $loop_x $loop_y]

# Hang everything but the block gate on a buffer at the clk pin, so that the
# block gate sits at the root of the tree, as the unit gates' peer. Only the
# pin's short stub then runs ahead of the gate.
set free_pins {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $block_gate} {
        lappend free_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
}
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins $free_pins -location [list $pin_x [expr {$pin_y + 3.0}]] \
    -buffer_name clock_free_root -net_name clock_free
puts "Clock: [llength $free_pins] ungated clock pins behind clock_free_root at the clk pin"

# Move the block gate next to the clk pin
set gate_x [expr {int($pin_x * $dbu) - [[$block_gate getMaster] getWidth] / 2}]
set gate_y [expr {int($pin_y * $dbu) + 2 * [[$block_gate getMaster] getHeight]}]
$block_gate setLocation $gate_x $gate_y
$block_gate setPlacementStatus PLACED
puts [format "Clock: %s moved to %.2f %.2f um beside the clk pin, legalized after the tree" [$block_gate getName] \
    [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}]]

# Take the macro clock pins off their nets. The tree builder would give the
# macros a tree of their own, clocked well before the registers, so they are
# hung on leaves of the register tree after it is built.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "" || [llength [get_property $pin clocks]] == 0} {
            continue
        }
        lappend ::macro_clock_pins $iterm [$iterm getNet]
        $iterm disconnect
    }
}
puts "Clock: [expr {[llength $::macro_clock_pins] / 2}] macro clock pins held back from the tree builder"
