# Atomic engine taps

# Drop row pieces too short to take a tap beside the macros and the keep-out
set minimum_row 14.0
cut_rows -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
    -row_min_width $minimum_row

# Place end caps and taps every 25 um, within the kit's 30 um
tapcell -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
    -row_min_width $minimum_row

# Report the narrowest row piece
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set narrowest ""
set taps 0
foreach row [$block getRows] {
    set width [expr {[[$row getBBox] dx] / double($dbu)}]
    if {$narrowest eq "" || $width < $narrowest} {
        set narrowest $width
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        incr taps
    }
}
puts [format "Taps: %d taps and end caps, %d rows, narrowest %.2f um" $taps [llength [$block getRows]] $narrowest]
