# Gate checks on the placed database

# Unconstrained endpoints and unmatched names are left to the early sign-off
# run, which reads the constraints of each mode with its case analysis.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set failures 0

# Fail on a macro that is not placed and fixed inside the core
puts "Checking macros"
set core [[ord::get_db_block] getCoreArea]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" || !$inside} {
        puts "FAIL: macro [$inst getName] is [$inst getPlacementStatus], inside core: $inside"
        incr failures
    }
}

# Fail on a supply pin that the grid does not reach
puts "Checking the power grid"
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "FAIL: $net: $message"
        incr failures
    }
}

if {$failures > 0} {
    puts "Placed-design checks: $failures failed"
    exit 1
}
puts "Placed-design checks: all passed"
