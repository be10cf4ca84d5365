# Gate checks after global placement

# Unconstrained endpoints and unmatched names are left to the early sign-off
# run, which reads the constraints of each mode with its case analysis.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
set failures 0

# Fail on a macro that is not placed and fixed inside the core
puts "Checking macros"
set core [[ord::get_db_block] getCoreArea]
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" || !$inside} {
        puts "FAIL: macro [$inst getName] is [$inst getPlacementStatus], inside core: $inside"
        incr failures
    }
}

# Fail on a supply shape that the grid does not reach
# The grid is checked in floorplanning mode, since the cells of a global
# placement are off their rows and touch no rail until they are legalized.
puts "Checking the power grid"
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        puts "FAIL: $net: $message"
        incr failures
    }
}

# Fail on a macro supply pin shape that no via of its net lands on
# The floorplanning mode above leaves out every instance, macros included.
puts "Checking macro supply pins"
foreach net {VDD VSS} {
    set vias {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                lappend vias $sbox
            }
        }
    }
    foreach inst $macros {
        set box [$inst getBBox]
        set landings {}
        foreach sbox $vias {
            if {[$sbox xMax] > [$box xMin] && [$sbox xMin] < [$box xMax] && [$sbox yMax] > [$box yMin] && [$sbox yMin] < [$box yMax]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                lappend landings [list [[$via getBottomLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
        set iterm [$inst findITerm $net]
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
            puts "FAIL: macro [$inst getName] pin $net is not on net $net"
            incr failures
            continue
        }
        set bare 0
        foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            set landed 0
            foreach landing $landings {
                lassign $landing via_layer x1 y1 x2 y2
                if {$via_layer eq [$layer getName] && $x1 < [$rect xMax] && $x2 > [$rect xMin] && $y1 < [$rect yMax] && $y2 > [$rect yMin]} {
                    set landed 1
                    break
                }
            }
            if {!$landed} {
                incr bare
            }
        }
        if {$bare > 0} {
            puts "FAIL: macro [$inst getName] has $bare $net pin shapes without a via"
            incr failures
        }
    }
}

# Fail on a test pin that shift leaves untimed: every clock gate's SE, every
# scan flop's SI and the SE of every scan flop on clk (the pclk chain's are
# held). OpenSTA passes no clock through a gate whose test pin is held at 1.
puts "Checking shift timing"
unset_path_exceptions -from [get_ports test_scan_en]
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::env(SIGNOFF_MODE) shift
source $::env(ENGINE_SDC)
sta::find_delays
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
set core_flops [get_cells -filter "ref_name =~ SDF*" [all_registers -clock clk]]
set groups [list \
    "clock gate SE" [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == SE"] \
    "scan flop SI" [get_pins -of_objects $scan_flops -filter "name == SI"] \
    "clk scan flop SE" [get_pins -of_objects $core_flops -filter "name == SE"]]
foreach {label pins} $groups {
    set untimed {}
    foreach pin $pins {
        if {[get_property $pin slack_max] > 1e20 || [get_property $pin slack_min] > 1e20} {
            lappend untimed [get_full_name $pin]
        }
    }
    puts "Shift: [expr {[llength $pins] - [llength $untimed]}] of [llength $pins] $label pins timed for setup and hold"
    if {![llength $pins] || [llength $untimed]} {
        puts "FAIL: shift leaves [llength $untimed] $label pins untimed, such as [lrange $untimed 0 2]"
        incr failures
    }
}

if {$failures > 0} {
    puts "Global placement checks: $failures failed"
    exit 1
}
puts "Global placement checks: all passed"
