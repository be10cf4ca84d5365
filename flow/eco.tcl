# ECO on the routed database
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ENGINE_HOME)/flow/stage_figures.tcl
load_design 5_2_droute.odb 5_1_grt.sdc
set ::clock_tree_built 1
source $::env(ENGINE_SDC)

set block [ord::get_db_block]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

# Annotate each corner with the extraction of flow/eco_extract.tcl
foreach corner $::env(CORNERS) {
    read_spef -corner $corner [file join $::env(RESULTS_DIR) 5_2_droute.spef]
}

# Each instance's master, place and nets, to find what the repair changed
proc instance_state {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] [$net getName]
        }
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}
set ::eco_locked {}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [instance_state $inst]
}

# Repair slew and capacitance on the extracted wires first, then setup, then
# hold, which may not create setup misses. Buffers are not removed, so that
# every net that changes keeps a cell that changed.
global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin $setup_margin -repair_tns $::env(ECO_SETUP_TNS_PERCENT) \
    -max_passes $::env(ECO_SETUP_PASSES) -skip_buffer_removal -skip_last_gasp -verbose
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2 -max_passes 3 -verbose

# Hold every cell that the repair left alone in place, and legalise the rest
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [instance_state $inst]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend ::eco_locked $inst
        }
    } elseif {![[$inst getMaster] isBlock]} {
        lappend changed $name
    }
}
puts [format "ECO: %d instances new or changed" [llength $changed]]
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $::eco_locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net that a new, resized or moved cell touched,
# before or after the repair, and route those nets globally again. The other
# nets keep their detailed wires, since a new route of every net lost 45 ps of
# setup on the layout of 089274f.
set rerouted [dict create]
foreach name $changed {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set rerouted [$net getName] 1
        }
    }
    if {[dict exists $before $name]} {
        foreach {pin net_name} [lindex [dict get $before $name] 3] {
            dict set rerouted $net_name 1
        }
    }
}
set destroyed 0
foreach net_name [dict keys $rerouted] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts [format "ECO: %d nets to route again" $destroyed]
global_route -end_incremental -resistance_aware

# The detailed route runs in flow/eco_route.tcl, so that it can be started
# again with more nets freed when the router finds a pin without access
orfs_write_db $::env(RESULTS_DIR)/5_2_eco_placed.odb
