# ECO on the routed database
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ENGINE_HOME)/flow/stage_figures.tcl
load_design $::env(ECO_SOURCE).odb 5_1_grt.sdc
set ::clock_tree_built 1
source $::env(ENGINE_SDC)

set block [ord::get_db_block]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

# Estimate every net from the global route first, so that the nets that the
# repair changes are timed from their incremental global route and not from
# wire-load models (EST-0027), then annotate each corner with the extraction
# of flow/eco_extract.tcl, which the untouched nets keep
global_route -start_incremental
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
    read_spef -corner $corner [file join $::env(RESULTS_DIR) $::env(ECO_SOURCE).spef]
}
report_stage_figures $::env(ECO_STAGE)_start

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
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin $setup_margin -repair_tns $::env(ECO_SETUP_TNS_PERCENT) \
    -max_passes $::env(ECO_SETUP_PASSES) -skip_buffer_removal -skip_last_gasp -verbose
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2 -max_passes 3 -verbose

report_stage_figures $::env(ECO_STAGE)_repaired

# Hold every cell that the repair left alone or only swapped to another
# threshold voltage in place, and legalise the rest. The three threshold
# voltages' cells have the same pins, so a swapped cell keeps its wires.
proc same_but_threshold {was now} {
    set pattern {_ASAP7_75t_(R|L|SL)$}
    if {[lrange $was 1 end] ne [lrange $now 1 end]} {
        return 0
    }
    return [expr {[regsub $pattern [lindex $was 0] {}] eq [regsub $pattern [lindex $now 0] {}]}]
}
set changed {}
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set kept 0
    if {[dict exists $before $name]} {
        set was [dict get $before $name]
        set now [instance_state $inst]
        if {$was eq $now} {
            set kept 1
        } elseif {[same_but_threshold $was $now]} {
            set kept 1
            incr swapped
        }
    }
    if {$kept} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend ::eco_locked $inst
        }
    } elseif {![[$inst getMaster] isBlock]} {
        lappend changed $name
    }
}
puts [format "ECO: %d instances new or changed, %d swapped in threshold voltage only" [llength $changed] $swapped]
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
