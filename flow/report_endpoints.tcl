# Endpoint report of a placed stage

# Time a stage's database with placement parasitics and the tree built, and
# write every violating setup endpoint at the slow corner and hold endpoint at
# the fast corner, for grouping by register.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
set ::clock_tree_built 1
source $::env(ENGINE_SDC)
estimate_parasitics -placement

set report [file join $::env(REPORTS_DIR) ${stage}_endpoints.rpt]
puts "Report: $report"
sta::redirect_file_begin $report
report_tns
report_wns
report_checks -corner slow -path_delay max -group_path_count 30000 -format end
report_checks -corner fast -path_delay min -group_path_count 30000 -format end
sta::redirect_file_end
