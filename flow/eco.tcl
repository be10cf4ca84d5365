# ECO on the routed database
#
# Reads the detailed route (5_2_droute.odb), extracts it, repairs the slew,
# setup and hold misses that remain with the extracted parasitics, places only the new
# and resized cells, routes every signal net again, and writes
# 5_2_route.odb for the filler stage. Figures before and after are kept as
# 5_2_droute_figures.txt and 5_2_eco_figures.txt.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ENGINE_HOME)/flow/stage_figures.tcl
load_design 5_2_droute.odb 5_1_grt.sdc
set ::clock_tree_built 1
source $::env(ENGINE_SDC)

set block [ord::get_db_block]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

# Extract the routed wires with the kit's rules, and annotate each corner on
# its own, as the final report does
proc annotate_extracted {name} {
    set spef [file join $::env(RESULTS_DIR) $name.spef]
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}
define_process_corner -ext_model_index 0 X
annotate_extracted 5_2_droute
report_stage_figures 5_2_droute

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

# Route every signal net again from the updated guides. Routing only the
# nets of changed cells stopped the router with connectivity breaks and a
# crash on the detailed route of 10f1088 (5,494 nets), while a full detailed
# route of that database ended clean in 48 minutes.
global_route -end_incremental -resistance_aware
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts [format "ECO: %d nets to route again" $rerouted]

set route_args [list -output_drc [file join $::env(REPORTS_DIR) 5_2_eco_drc.rpt] \
    -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_rounds
}
check_antennas -report_file [file join $::env(REPORTS_DIR) 5_2_eco_antennas.log]
if {![design_is_routed]} {
    utl::error FLW 940 "ECO: the design has unrouted nets."
}

# Write the database before the extraction, which orders the wires and drops
# the router's patches (461,014 RECT shapes in the route of 10f1088), so that
# V1 enclosure and M2 and M3 corner spacing then fail in the GDS
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
annotate_extracted 5_2_eco
report_stage_figures 5_2_eco
