# Global route checks

source $::env(ENGINE_HOME)/flow/stage_figures.tcl

# Sum the overflow of every global-route cell on each routing layer, from the
# usage and capacity that the router leaves in the database
proc report_overflow {file_name} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set grid [$block getGCellGrid]
    set columns [llength [$grid getGridX]]
    set rows [llength [$grid getGridY]]
    set total 0
    set handle [open [file join $::env(REPORTS_DIR) $file_name] w]
    foreach name {M2 M3 M4 M5 M6 M7} {
        set layer [$tech findLayer $name]
        set overflow 0
        set cells 0
        for {set x 0} {$x < $columns} {incr x} {
            for {set y 0} {$y < $rows} {incr y} {
                set excess [expr {[$grid getUsage $layer $x $y] - [$grid getCapacity $layer $x $y]}]
                if {$excess > 0} {
                    incr overflow $excess
                    incr cells
                }
            }
        }
        puts [format "Route: %s overflow %d in %d of %d cells" $name $overflow $cells [expr {$columns * $rows}]]
        incr total $overflow
    }
    puts $handle $total
    close $handle
    puts "Route: total overflow $total"
    return $total
}

# Repair setup with global-route parasitics, which read about 125 ps worse
# than the placement estimate that the tree's repair used. Only the worst
# endpoint is repaired, in at most 20 passes, as after the tree.
estimate_parasitics -global_routing
global_route -start_incremental

# Repair slew and capacitance with the routed wires first. At the probe of
# ad6773e the x_line to wl_data loop read -265.9 ps against -65.0 ps after the
# tree: the flop x_line[351] (SDFHx1) drove 37.6 fF of routed wire against the
# 18.7 fF estimated at placement, at a slew of 586.7 ps (320 allowed), which
# cost 168 ps in its own delay and that of the next gate.
repair_design_helper
repair_timing_helper -setup -repair_tns 0 -max_passes 20 -skip_last_gasp
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
global_route -end_incremental -resistance_aware -congestion_report_file [file join $::env(REPORTS_DIR) congestion_post_repair.rpt]
estimate_parasitics -global_routing
write_guides [file join $::env(RESULTS_DIR) route.guide]

# Hold is not repaired here. With global-route parasitics each step of hold
# repair retimes the whole design: 40 steps took five minutes against 22,000
# failing endpoints. Hold is repaired after the clock tree.
report_overflow 5_1_grt_overflow.txt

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
