# Atomic engine power grid

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bump landings: VDD and VSS alternate on one 50 um grid
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set bump_pitch 50.0
set bump_offset 12.5
set landing 20.0
set landings {}
# A landing whose centre lies on the die counts, though its edge may pass the
# die's: the straps under it are still the block's.
for {set column 0} {$bump_offset + $column * $bump_pitch < $die_width} {incr column} {
    for {set row 0} {$bump_offset + $row * $bump_pitch < $die_height} {incr row} {
        set rail [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        lappend landings [list $rail [expr {$bump_offset + $column * $bump_pitch}] [expr {$bump_offset + $row * $bump_pitch}]]
    }
}

# The top straps are 2 um wide, the most that M8 allows, and repeat every 6 um
# for each rail, so that neighbouring straps keep the 1 um that wide metal needs.
# VDD is centred 5 um from the die edge and VSS 3 um further. A 20 um landing
# centred on the 50 um grid then covers three straps of each rail fully,
# wherever it lies. With 1.6 um straps every 10 um, the drop in M8 and M9 alone
# took the bottom-edge regfiles to 2.5% (VDD) and 3.5% (VSS). pdngen offsets
# strap centres from the core edge.
set top_width 2.0
set top_pitch 6.0
set top_spacing [expr {$top_pitch / 2 - $top_width}]
set vdd_centre 5.0
set x_offset [expr {$vdd_centre - [$core xMin] / double($dbu)}]
set y_offset [expr {$vdd_centre - [$core yMin] / double($dbu)}]

# Core grid: rails on M1 and M2, straps stepping up to the M8 and M9 mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $top_spacing -pitch $top_pitch \
    -offset $y_offset -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $top_spacing -pitch $top_pitch \
    -offset $x_offset -starts_with POWER -extend_to_boundary
# Join the M1 and M2 rails every 0.54 um rather than at every cut site. The
# detailed router holds each of the 4.4 million dense V1 cuts in every region
# it works on, and a first iteration on a clip of bec6c8b needed 28% less
# working memory without them, with the same violations.
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch {0.54 0.036}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 and V8 arrays out, as the kit's rules need.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros: M5 straps across the M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -halo {1 1 1 1} \
    -cells {fakeram7_64x256 fakeram_256x64 fakeregfile_64x64}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# Write the feed points for sign-off: the M9 straps of each rail under its
# landings. Sign-off takes a point as a square of the strap's width, so a row of
# abutting points stands for each strap's length under the landing.
set sources [dict create VDD {} VSS {}]
set points_per_strap [expr {int($landing / $top_width)}]
set first_point [expr {-($points_per_strap - 1) * $top_width / 2}]
foreach site $landings {
    lassign $site rail x y
    set first [expr {$rail eq "VDD" ? $vdd_centre : $vdd_centre + $top_pitch / 2}]
    for {set strap $first} {$strap < $die_width} {set strap [expr {$strap + $top_pitch}]} {
        if {abs($strap - $x) > ($landing - $top_width) / 2} {
            continue
        }
        for {set point 0} {$point < $points_per_strap} {incr point} {
            set point_y [expr {$y + $first_point + $point * $top_width}]
            if {$point_y - $top_width / 2 >= 0 && $point_y + $top_width / 2 <= $die_height} {
                dict lappend sources $rail [format {["M9", %.3f, %.3f]} $strap $point_y]
            }
        }
    }
}
set source_file [open $::env(RESULTS_DIR)/power_sources.toml w]
foreach rail {VDD VSS} {
    set centres {}
    foreach site $landings {
        lassign $site site_rail x y
        if {$site_rail eq $rail} {
            lappend centres "($x, $y)"
        }
    }
    puts $source_file "# $rail landings, 20 um squares centred at [join $centres {, }]"
}
puts $source_file "\[power\]"
dict for {rail points} $sources {
    puts $source_file "sources.$rail = \[[join $points {, }]\]"
}
close $source_file
puts "Power: [llength $landings] bump landings, [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS feed points"
