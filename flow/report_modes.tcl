# Stage report by mode

# Time a stage's database in one mode (SIGNOFF_MODE), with the tree built
# from the tree stage on, with placement or global-route parasitics, and write
# the figures that the run records keep to STAGE_MODE_figures.txt beside its
# paths
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
set mode $::env(SIGNOFF_MODE)
load_design $stage.odb $stage.sdc
set ::clock_tree_built [regexp {^[4-6]_} $stage]

# Drop the stage's exception on the scan enable, which only func has in the flow
unset_path_exceptions -from [get_ports test_scan_en]
source $::env(ENGINE_SDC)
# Estimate clock wires on M5 after the tree, as the tree stage did
if {[string match 5_* $stage]} {
    estimate_parasitics -global_routing
} else {
    if {$::clock_tree_built} {
        set_wire_rc -clock -layer M5
    }
    estimate_parasitics -placement
}
sta::find_delays

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lines [list "stage $stage" "mode $mode"]

proc worst_from {from kind corner} {
    set path [find_timing_paths -from $from -path_delay $kind -corner $corner]
    if {![llength $path]} {
        return "none"
    }
    return [format %.1f [get_property $path slack]]
}

proc worst_to {to kind corner} {
    set path [find_timing_paths -to $to -path_delay $kind -corner $corner]
    if {![llength $path]} {
        return "none"
    }
    return [format %.1f [get_property $path slack]]
}

# Count utilization as the floorplan check does
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match CORE_WELLTAP* [$master getType]] || [string match ENDCAP* [$master getType]]} {
        continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {![$master isBlock]} {
        incr cells
    }
}
lappend lines [format "cells %d" $cells]
lappend lines [format "utilization_pct %.1f" [expr {100.0 * $cell_area / $core_area}]]

# Report slack at each corner
foreach corner $::env(CORNERS) {
    lappend lines [format "setup_wns_%s_ps %.1f" $corner [worst_slack -max -corner $corner]]
    lappend lines [format "setup_tns_%s_ps %.0f" $corner [total_negative_slack -max -corner $corner]]
    lappend lines [format "hold_wns_%s_ps %.1f" $corner [worst_slack -min -corner $corner]]
    lappend lines [format "hold_tns_%s_ps %.1f" $corner [total_negative_slack -min -corner $corner]]
}

# Write the flop and gate clock arrivals at the slow corner
sta::set_cmd_scene [sta::find_scene slow]
set handle [open [file join $::env(REPORTS_DIR) ${stage}_arrivals.txt] w]
foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_property [get_cells -of $pin] ref_name]
    if {![regexp {^(DFF|SDF|ICG)} $cell]} {
        continue
    }
    puts $handle "[get_full_name $pin] $cell [get_property $pin arrival_max_rise]"
}
close $handle

# Report the worst scan enable and clock gate enable slews at the slow corner
foreach name {SE ENA} {
    set worst 0.0
    set worst_pin none
    set over 0
    set pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == $name"]
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew > 320.0} {
            incr over
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    lappend lines [format "gate_%s_slew_slow_ps %.1f %s %d_of_%d_over_320" $name $worst $worst_pin $over [llength $pins]]
}

# Report the scan inputs' worst hold and the block gate's enable
set scan_inputs [get_ports test_scan_in*]
foreach corner $::env(CORNERS) {
    set worst 1e9
    set worst_port none
    foreach port $scan_inputs {
        set slack [worst_from $port min $corner]
        if {$slack ne "none" && $slack < $worst} {
            set worst $slack
            set worst_port [get_full_name $port]
        }
    }
    lappend lines [format "scan_in_hold_%s_ps %.1f %s" $corner $worst $worst_port]
}
set block_gate [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "full_name =~ u_block_gate*/ENA"]
lappend lines "block_gate_enable_setup_slow_ps [worst_to $block_gate max slow]"
set x_line [get_pins -hierarchical *.x_line*/CLK]
set wl_data [get_pins -hierarchical *.wl_data*/D]
set path [find_timing_paths -from $x_line -to $wl_data -path_delay max -corner slow]
lappend lines [format "x_line_to_wl_data_setup_slow_ps %.1f" [expr {[llength $path] ? [get_property $path slack] : 1e9}]]

set handle [open [file join $::env(REPORTS_DIR) ${stage}_${mode}_figures.txt] w]
foreach line $lines {
    puts "Figures: $line"
    puts $handle $line
}
close $handle

# Write the worst paths with their clock arrivals, and the ones that ask for skew
sta::redirect_file_begin [file join $::env(REPORTS_DIR) ${stage}_${mode}_paths.rpt]
foreach corner $::env(CORNERS) {
    report_checks -corner $corner -path_delay max -group_path_count 20 -format end
    report_checks -corner $corner -path_delay min -group_path_count 20 -format end
}
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -corner fast -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -corner slow -path_delay max -from $x_line -to $wl_data -format full_clock_expanded -digits 1
report_checks -corner slow -path_delay max -to $block_gate -format full_clock_expanded -digits 1
sta::redirect_file_end
