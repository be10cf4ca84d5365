# Global route probe

# Route the tree database once with a bounded number of congestion
# iterations and keep it with its overflow, its figures and its congestion
# map. The flow's global route stage writes no database while overflow is
# left, since its incremental routes stop on congestion (GRT-0116). Clock nets
# lose their non-default rules first, which the router otherwise gives up one
# round of congestion iterations at a time.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(ENGINE_HOME)/flow/stage_figures.tcl
source $::env(ENGINE_HOME)/flow/pre_global_route.tcl

# Clear the clock nets' non-default rules
set cleared 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
puts "Route: non-default rules cleared on $cleared nets"

# Route with overflow allowed
pin_access
global_route -congestion_iterations $::env(PROBE_ITERATIONS) -allow_congestion -verbose -critical_nets_percentage 10 \
    -resistance_aware -congestion_report_file [file join $::env(REPORTS_DIR) congestion.rpt]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Draw the congestion map over the placed cells
set picture [file join $::env(REPORTS_DIR) congestion.png]
gui::show "
    gui::set_display_controls * visible false
    gui::set_display_controls Layers/* visible false
    gui::set_display_controls Instances/* visible true
    gui::set_display_controls {Misc/Instances/*} visible false
    gui::set_display_controls {Heat Maps/Routing Congestion} visible true
    gui::set_heatmap Routing ShowLegend 1
    gui::fit
    save_image -width 1600 $picture
" false
puts "Route: congestion map in $picture"

report_stage_figures 5_1_grt
write_guides [file join $::env(RESULTS_DIR) route.guide]
write_db [file join $::env(RESULTS_DIR) 5_1_grt.odb]
write_sdc -no_timestamp [file join $::env(RESULTS_DIR) 5_1_grt.sdc]
