# Atomic engine floorplan

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set margin [expr {([$core xMin] - [$die xMin]) / double($dbu)}]

# Check the die shape
if {abs($die_width - 2 * $die_height) > 0.01} {
    utl::error FLW 901 "The die is $die_width by $die_height um, not 2:1."
}

# Count cell area as it will be after the scan swap
set cell_area 0.0
set macro_area 0.0
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set name [$master getName]
    if {[regsub {^DFF([HL])QNx([0-9])_} $name {SDF\1x\2_} twin_name] && ![string match *sync_stage* [$inst getName]]} {
        set twin [[ord::get_db] findMaster $twin_name]
        if {$twin ne "NULL"} {
            set area [expr {[$twin getWidth] * double([$twin getHeight]) / $dbu / $dbu}]
            incr swapped
        }
    }
    set cell_area [expr {$cell_area + $area}]
}

# Report the utilization and the 2:1 die that gives 48%
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set target 0.48
set needed [expr {($cell_area + $macro_area) / $target}]
set row_height 0.27
set rows [expr {int(round(((6 * $margin + sqrt(4 * $margin * $margin + 8 * $needed)) / 4 - 2 * $margin) / $row_height))}]
set fit_height [expr {$rows * $row_height + 2 * $margin}]
puts [format "Floorplan: die %.2f x %.2f um, core %.0f um2" $die_width $die_height $core_area]
puts [format "Floorplan: cells %.0f um2 after scan (%d flops swapped), macros %.0f um2" $cell_area $swapped $macro_area]
puts [format "Floorplan: starting utilization %.1f%%" $utilization]
puts [format "Floorplan: 48%% needs DIE_AREA 0 0 %.2f %.2f, CORE_AREA %.2f %.2f %.2f %.2f" \
    [expr {2 * $fit_height}] $fit_height $margin $margin \
    [expr {2 * $fit_height - $margin}] [expr {$fit_height - $margin}]]
if {abs($utilization - 100 * $target) > 2} {
    utl::warn FLW 902 [format "Utilization %.1f%% is more than 2 points from 48%%." $utilization]
}

# North-east keep-out for the slice's thermal sensor and process monitor
set keepout 20.0
set keepout_x [expr {[$die xMax] - int($keepout * $dbu)}]
set keepout_y [expr {[$die yMax] - int($keepout * $dbu)}]
odb::dbBlockage_create $block $keepout_x $keepout_y [$die xMax] [$die yMax]
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] \
        $keepout_x $keepout_y [$die xMax] [$die yMax]
}

# Cut the rows under the keep-out, so that no tap or filler lands there
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_y || [$box xMax] <= $keepout_x} {
        continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set origin [$row getOrigin]
    set sites [expr {($keepout_x - [lindex $origin 0]) / $site_width}]
    set name [$row getName]
    set orientation [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] \
        $orientation HORIZONTAL $sites $site_width
}
puts [format "Floorplan: keep-out %.0f x %.0f um at the north-east corner" $keepout $keepout]
