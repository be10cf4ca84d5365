# Placement timing report

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_3_place_gp"}]
load_design $stage.odb 2_floorplan.sdc
estimate_parasitics -placement

# Write the worst paths of each group at each corner
set report [file join $::env(REPORTS_DIR) ${stage}_timing.rpt]
puts "Report: $report"
sta::redirect_file_begin $report
report_design_area
report_tns
report_wns
foreach corner $::env(CORNERS) {
    puts "\nWorst setup paths at the $corner corner"
    report_checks -corner $corner -path_delay max -group_path_count 3 -format end
    report_checks -corner $corner -path_delay max -fields {slew cap fanout} -digits 1
}
puts "\nWorst hold paths"
report_checks -path_delay min -group_path_count 3 -format end
sta::redirect_file_end
