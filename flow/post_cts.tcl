# Repair after the clock tree

source $::env(ENGINE_HOME)/flow/stage_figures.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move each leaf buffer of the tree to the middle of its registers. The tree
# builder leaves a leaf at its tap of the H-tree, however far its registers
# lie: on d4147f3 one stood 108 um from the middle of its ten read_check flops,
# whose clock slew read 107 ps at the typical corner (60 allowed) on the second
# detailed-route iteration. Detailed placement at the end legalizes them. On
# that tree 27 leaves moved, and the slew of read_check[49] at the slow corner
# fell from 201 to 33 ps with placement parasitics.
set leaf_limit 20.0
set moved 0
foreach net [$block getNets] {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || ![llength $loads] || ![string match clkbuf_* [[$driver getInst] getName]]} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set leaf 1
    foreach load $loads {
        set master [[$load getInst] getMaster]
        if {![$master isSequential] && ![$master isBlock]} {
            set leaf 0
            break
        }
        lassign [$load getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    if {!$leaf} {
        continue
    }
    set buffer [$driver getInst]
    set box [$buffer getBBox]
    set centre_x [expr {$sum_x / [llength $loads]}]
    set centre_y [expr {$sum_y / [llength $loads]}]
    set offset [expr {(abs($centre_x - ([$box xMin] + [$box xMax]) / 2) + abs($centre_y - ([$box yMin] + [$box yMax]) / 2)) / double($dbu)}]
    if {$offset > $leaf_limit} {
        $buffer setLocation [expr {int($centre_x - [$box getDX] / 2)}] [expr {int($centre_y - [$box getDY] / 2)}]
        incr moved
    }
}
puts "Clock: $moved leaf buffers moved to the middle of their registers"

# Move each trunk buffer whose loads lie far from it to halfway between its
# driver and their middle. Near the line macros the tree builder put a fifth
# level tap 100 um from the middle of its nine leaves (135 um to the farthest),
# which clocked the x_line and wl_data gates about 130 ps after the others.
set trunk_limit 40.0
set shifted 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_leaf_* [$inst getName]]} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set driver ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} {
                    lassign [$load getAvgXY] found x y
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
        } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            foreach source [[$iterm getNet] getITerms] {
                if {[$source isOutputSignal]} {
                    set driver $source
                }
            }
        }
    }
    if {!$count || $driver eq ""} {
        continue
    }
    set box [$inst getBBox]
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    set offset [expr {(abs($centre_x - ([$box xMin] + [$box xMax]) / 2) + abs($centre_y - ([$box yMin] + [$box yMax]) / 2)) / double($dbu)}]
    if {$offset > $trunk_limit} {
        lassign [$driver getAvgXY] found driver_x driver_y
        $inst setLocation [expr {int(($driver_x + $centre_x) / 2 - [$box getDX] / 2)}] [expr {int(($driver_y + $centre_y) / 2 - [$box getDY] / 2)}]
        incr shifted
    }
}
puts "Clock: $shifted trunk buffers moved towards their loads"

# Read the SDC again with the tree built, so that port budgets count from the
# mean clock arrival at the registers
set ::clock_tree_built 1
source $::env(ENGINE_SDC)
estimate_parasitics -placement

# Hang each macro clock pin on a leaf of the register tree that grew from its
# old net. Only clock buffers are followed, never a clock gate, so the macro
# keeps exactly the gating that the RTL gave it. The nearest leaf can belong to
# the shallow branch that feeds clock gates, about 300 ps ahead of the
# registers, so the leaf is chosen by its arrival against the median arrival of
# the leaves' registers below the old net, and by distance at 1 ps a micron. At
# 1 ps for each 10 um the low egress regfile of 4215de7 was hung 158 um from its
# leaf, and its write clock arrived 150 ps late with a slew of 340 ps.
proc leaf_arrival {inst} {
    return [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"] arrival_max_rise]
}

set macro_limit 15.0
set own_leaves {}
foreach {iterm root} $::macro_clock_pins {
    set leaves {}
    set sinks {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set registers 0
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set master [[$load getInst] getMaster]
            if {[string match BUFx* [$master getName]]} {
                foreach output [[$load getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
                incr registers
            }
        }
        if {$registers > 0} {
            lappend leaves $net
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal]} {
                    set arrival [leaf_arrival [$driver getInst]]
                    lappend sinks {*}[lrepeat $registers $arrival]
                }
            }
        }
    }
    if {![llength $leaves]} {
        utl::error FLW 932 "No register leaf under [$root getName] for [[$iterm getInst] getName]."
    }
    set sinks [lsort -real $sinks]
    set target [lindex $sinks [expr {[llength $sinks] / 2}]]

    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    foreach net $leaves {
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            lassign [[$driver getInst] getLocation] x y
            set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
            set arrival [leaf_arrival [$driver getInst]]
            set cost [expr {abs($arrival - $target) + $distance}]
            if {$best eq "" || $cost < $best_cost} {
                set best $net
                set best_cost $cost
                set best_distance $distance
                set best_arrival $arrival
                set best_driver [$driver getInst]
            }
        }
    }

    # Give a macro that lies far from its leaf a leaf of its own, a copy of
    # the leaf buffer beside the pin on the net above. On bec6c8b the low
    # egress regfile's read clock hung 68 um from its leaf and read 69.0 ps of
    # slew at the typical corner.
    if {$best_distance > $macro_limit} {
        set upper [[$best_driver findITerm A] getNet]
        $iterm connect $upper
        lappend own_leaves $iterm [[$best_driver getMaster] getName] $pin_x $pin_y
        puts [format "Clock: %s/%s gets a leaf of its own below %s, as its leaf stood %.1f um away at %.0f ps against registers at %.0f ps" \
            [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$upper getName] $best_distance $best_arrival $target]
    } else {
        $iterm connect $best
        puts [format "Clock: %s/%s on %s, %.1f um from its driver, leaf at %.0f ps against registers at %.0f ps" \
            [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] $best_distance $best_arrival $target]
    }
}
estimate_parasitics -placement

# Insert the macros' own leaves once the pins are connected, since the
# buffering commands stop on connections that the parasitics have not seen
# (EST-0104)
set index 0
foreach {iterm master pin_x pin_y} $own_leaves {
    incr index
    insert_buffer -buffer_cell $master -load_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
        -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
        -buffer_name clock_macro_$index -net_name clock_macro_net_$index
}
estimate_parasitics -placement

# Bring the flops of late and early branches towards the median arrival
source $::env(CLOCK_BALANCE_TCL)

# Rebuild the scan enable tree and delay the scan inputs once the clock gates
# have their final places and arrivals
source $::env(SCAN_REPAIR_TCL)

# Repair slew and capacitance again now that the tree has moved the clock
# gates. No later stage does, and on d4147f3 an INVx1 was left driving eleven
# gate enables across 124 um (54.7 fF against 46.1) and the test_scan_en
# buffers drove their gates' SE pins at 0.96 ns against 0.32.
repair_design_helper

# Bound setup repair to the worst endpoint and 20 passes, without the last
# gasp. After the tree each repair step on a clock-gate enable took about ten
# seconds (about 3,500 endpoints missed on 0b6c797), so the paths get their
# margin at placement instead (flow/place_repair.tcl).
repair_timing_helper -setup -repair_tns 0 -max_passes 20 -skip_last_gasp

# Repair hold with the kit's delay cells (HB1xp67 to HB4xp67) freed, which the
# platform's list of barred cells holds back from synthesis, and with at most
# 8% of the cells in new buffers. Reaching the bound is an error (RSZ-0060),
# which is caught so that the stage goes on. One pass visits each failing
# endpoint once: on the tree of b296240 it took 62 minutes at 8 threads over
# 5,653 endpoints and brought the hold TNS from -98.2 to -3.1 ns, most of it in
# the first half. The endpoints within the margin come last and take buffers
# without moving the TNS. A second pass is not run.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
if {[catch {repair_timing_helper -hold -max_buffer_percent 8 -max_passes 1} message]} {
    puts "Clock: hold repair stopped at its buffer bound ($message)"
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_figures 4_cts
