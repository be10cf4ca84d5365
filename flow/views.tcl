# Timing views of one mode and corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
set mode $::env(VIEW_MODE)
set views $::env(VIEWS)
set results $::env(RESULTS_DIR)
set name atomic_engine_${mode}_$corner

log_cmd read_db $results/6_final.odb
log_cmd read_spef $results/6_final.spef

# Read the constraints as sign-off reads them, without the flow's setting that
# leaves the scan enable free in func
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1

# Drop the port drivers while the constraints are read. write_timing_model
# counts the clock port's driving cell into every arc, which makes hold at the
# top look better than flat timing.
rename set_driving_cell ""
proc set_driving_cell {args} {}
log_cmd read_sdc $::env(ENGINE_HOME)/constraints/atomic_engine.sdc

# Read the parasitics again, because a load set after them is timed wrongly
# until they are read once more.
log_cmd read_spef $results/6_final.spef

# Record the mean clock arrival and the worst path at each interface, in ps
file mkdir $views/reports
set report [open $views/reports/$name.txt w]
puts $report "# $mode $corner from $results/6_final.odb and 6_final.spef"
foreach clock {clk pclk} {
    puts $report [format "mean_arrival %s %.1f" $clock [mean_clock_arrival $clock]]
}
set interfaces {
    data_array da_*
    mesh_stop mesh_*
    tag_pipeline tag_*
    apb apb_*
    test test_*
}
foreach {interface pattern} $interfaces {
    foreach direction {input output} {
        set ports [get_ports -quiet -filter "direction == $direction" $pattern]
        if {[llength $ports] == 0} {
            continue
        }
        set option [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach check {max min} {
            set path [lindex [find_timing_paths $option $ports -path_delay $check -sort_by_slack] 0]
            if {$path eq ""} {
                puts $report [format "%s %s %s unconstrained" $interface $direction $check]
                continue
            }
            puts $report [format "%s %s %s %.1f %s" $interface $direction $check \
                [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        }
    }
}
close $report
puts "Views: reports/$name.txt"

# Write the constraints of the mode once, with the budgets resolved
if {$corner eq "slow"} {
    log_cmd write_sdc -no_timestamp $views/atomic_engine_$mode.sdc
    puts "Views: atomic_engine_$mode.sdc"
}

# Shift is handed off as constraints alone
if {$mode eq "shift"} {
    exit
}

# Write the model last, without source latency, which the top gives, and
# without the port loads of the constraints, which the model would otherwise
# count into every output arc (13 ps on da_wdata[138] at SS). The parasitics
# are read once more after the loads change. The model's characterization
# leaves the session's output timing changed (8.6 ps on mesh_dat_out_flit[85]
# at SS), so nothing is reported after it.
set_clock_latency -source 0 [all_clocks]
set_load 0 [all_outputs]
log_cmd read_spef $results/6_final.spef
log_cmd write_timing_model -library_name $name -cell_name atomic_engine $views/$name.lib
puts "Views: $name.lib"
