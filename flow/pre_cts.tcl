# Clock tree preparation

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M5, where the trunk routes. The kit's clock figure
# (51 ohm/um) is for the lower layers, and M5 has 19.
set_wire_rc -clock -layer M5

# Move the block clock gate next to the clk pin, so that only a short stub
# runs ungated and the whole tree hangs below the gate
set gate ""
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match u_block_gate.* [$inst getName]]} {
        set gate $inst
    }
}
if {$gate eq ""} {
    utl::error FLW 931 "No block clock gate (u_block_gate) found."
}
set pin_box [[$block findBTerm clk] getBBox]
set core [$block getCoreArea]
set gate_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$gate getMaster] getWidth] / 2}]
set gate_y [expr {[$core yMin] + 2 * [[$gate getMaster] getHeight]}]
$gate setLocation $gate_x $gate_y
$gate setPlacementStatus PLACED
puts [format "Clock: %s moved to %.2f %.2f um beside the clk pin, legalized after the tree" [$gate getName] \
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
