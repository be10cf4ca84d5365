# Router markers of a routed database
#
#   openroad -no_init -exit scripts/route_markers.tcl
#
# with DATABASE, MARKERS (the table to write) and, optionally, THREADS and
# BOX_SIZE (um) in the environment. The router's own checker runs one box at a
# time, because it keeps every checked region of a box in memory until the box
# ends. Each marker is written once, with every cell pin of its nets that it
# touches.

read_db $::env(DATABASE)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set box_size [expr {[info exists ::env(BOX_SIZE)] ? $::env(BOX_SIZE) : 48}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set step [expr {int($box_size * $dbu)}]
set table [open $::env(MARKERS) w]
puts $table "type\tlayer\tx_min\ty_min\tx_max\ty_max\tnets\tpins\tother"
array set seen {}

# Find a net or cell whose name the report may give with escaped brackets
proc find_object {kind name} {
    set object [$::block find$kind $name]
    if {$object eq "NULL"} {
        set object [$::block find$kind [string map {\\ {}} $name]]
    }
    return $object
}

# Check the die box by box
for {set x [$die xMin]} {$x < [$die xMax]} {incr x $step} {
    for {set y [$die yMin]} {$y < [$die yMax]} {incr y $step} {
        set x_max [expr {min($x + $step, [$die xMax])}]
        set y_max [expr {min($y + $step, [$die yMax])}]
        set started [clock seconds]
        drt::check_drc -box [list $x $y $x_max $y_max] -output_file [file join [file dirname $::env(MARKERS)] box.rpt] -marker_name box
        set report [open [file join [file dirname $::env(MARKERS)] box.rpt]]
        set lines [split [read $report] \n]
        close $report
        set count 0
        foreach {type_line sources_line bbox_line} $lines {
            if {![regexp {^violation type: (.*)$} $type_line -> type]} {
                continue
            }
            regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $bbox_line -> x1 y1 x2 y2 layer
            set key [list $type $layer $x1 $y1 $x2 $y2 [string trim $sources_line]]
            if {[info exists seen($key)]} {
                continue
            }
            set seen($key) 1
            incr count

            # Split the sources and name the cell pins of its nets within 0.1 um
            set nets {}
            set pins {}
            set other {}
            foreach source [regexp -all -inline {\S+} [regsub {^\s*srcs:\s*} $sources_line {}]] {
                if {[regexp {^net:(.*)$} $source -> name]} {
                    lappend nets $name
                } elseif {[regexp {^inst:(.*)$} $source -> name] && [set inst [find_object Inst $name]] ne "NULL"} {
                    lappend other "inst:[[$inst getMaster] getName]"
                } else {
                    lappend other $source
                }
            }
            set margin [expr {$dbu / 10}]
            set near_x1 [expr {round($x1 * $dbu) - $margin}]
            set near_y1 [expr {round($y1 * $dbu) - $margin}]
            set near_x2 [expr {round($x2 * $dbu) + $margin}]
            set near_y2 [expr {round($y2 * $dbu) + $margin}]
            foreach name $nets {
                set net [find_object Net $name]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                    continue
                }
                foreach iterm [$net getITerms] {
                    set pin_box [$iterm getBBox]
                    if {[$pin_box xMin] <= $near_x2 && [$pin_box xMax] >= $near_x1 \
                            && [$pin_box yMin] <= $near_y2 && [$pin_box yMax] >= $near_y1} {
                        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]:[[[$iterm getInst] getMaster] getName]"
                    }
                }
            }
            puts $table [join [list $type $layer $x1 $y1 $x2 $y2 [join $nets ,] [join [lsort -unique $pins] ,] [join $other ,]] \t]
        }
        flush $table
        puts [format "Markers: box (%.0f %.0f) to (%.0f %.0f) um, %d new, %d s" \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
            [expr {$x_max / double($dbu)}] [expr {$y_max / double($dbu)}] \
            $count [expr {[clock seconds] - $started}]]
    }
}
close $table
puts "Markers: [array size seen] written to $::env(MARKERS)"
