# Clock balance

# The tree is built without the tree builder's latency balancing, so no delay
# chains are added and each branch keeps its natural depth. The ungated branch
# from clock_free_root is shallower than the block gate's, so it is delayed as
# a whole at its root. Then every unit (a clock gate next to its flops, or a
# group buffer that stands in for one) whose flops arrive early is delayed by
# whole buffers at its clock pin, towards the median arrival of all flops.
set block [ord::get_db_block]
set ::clock_balance_cell BUFx12_ASAP7_75t_L
set ::clock_balance_added 0
set balance_step 22.0
set balance_limit 8

proc percentile {values fraction} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

proc is_gate {master} {
    return [string match ICG* [$master getName]]
}

proc is_flop {master} {
    return [expr {[$master isSequential] && ![$master isBlock] && ![is_gate $master]}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Return the clock pins of the flops below a net. Buffers are followed, and
# gates only when through_gates is set. Without it, return nothing when a gate
# hangs below, since the net is then not a unit's own.
proc flops_below {net through_gates} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set inst [$load getInst]
            set master [$inst getMaster]
            if {[is_gate $master] && !$through_gates} {
                return {}
            }
            if {[is_gate $master] || [string match BUFx* [$master getName]]} {
                set next [output_net $inst]
                if {$next ne "NULL"} {
                    lappend nets $next
                }
            } elseif {[is_flop $master]} {
                lappend sinks "[$inst getName]/[[$load getMTerm] getName]"
            }
        }
    }
    return $sinks
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach name $pins {
        set sum [expr {$sum + [get_property [get_pins $name] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc report_spread {label} {
    set arrivals {}
    foreach pin [flops_below [[ord::get_db_block] findNet clk] 1] {
        lappend arrivals [get_property [get_pins $pin] arrival_max_rise]
    }
    puts [format "Clock: flops at %.0f / %.0f / %.0f / %.0f / %.0f ps (1st, 5th, 50th, 95th, 99th percentile) %s" \
        [percentile $arrivals 0.01] [percentile $arrivals 0.05] [percentile $arrivals 0.5] \
        [percentile $arrivals 0.95] [percentile $arrivals 0.99] $label]
    return [percentile $arrivals 0.5]
}

# Delay a clock pin by count buffers placed at its cell
proc delay_pin {pin count} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [[$block findInst [lindex [split $pin /] 0]] getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        set name clock_balance_[incr ::clock_balance_added]
        insert_buffer -buffer_cell $::clock_balance_cell -load_pins [get_pins $pin] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name $name -net_name ${name}_net
    }
}

# Take out the tree buffers that the tree builder put below the clk pin and
# below each gate that drives other gates, and the group buffers below those
# gates. Each such net has only a few loads (the block gate and
# clock_free_root, or an inner gate and a group), and the two levels of
# buffers and the group buffer put the outer gate's flops about 120 ps and the
# inner gate's about 150 ps after the rest. The outer gate, an ICGx1 with a
# clock slew of 168 ps on its flattened output, is sized up to drive it.
proc tree_buffers_below {net} {
    set buffers {}
    set others {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set inst [$load getInst]
            if {[string match clkbuf_* [$inst getName]]} {
                lappend buffers [$inst getName]
                lappend nets [output_net $inst]
            } else {
                lappend others $inst
            }
        }
    }
    return [list $buffers $others]
}

set outer_gate_cell ICGx4_ASAP7_75t_R
set removed 0
set resized 0
lassign [tree_buffers_below [$block findNet clk]] buffers others
if {[llength $buffers] && [llength $others] <= 4} {
    remove_buffers {*}$buffers
    incr removed [llength $buffers]
}
foreach inst [$block getInsts] {
    if {![is_gate [$inst getMaster]] || [string match u_block_gate.* [$inst getName]]} {
        continue
    }
    set output [output_net $inst]
    if {[llength [flops_below $output 0]] || ![llength [flops_below $output 1]]} {
        continue
    }
    lassign [tree_buffers_below $output] buffers others
    foreach other $others {
        if {[string match clock_outer* [$other getName]]} {
            lappend buffers [$other getName]
        }
    }
    if {[llength $buffers] && [llength $others] <= 4} {
        remove_buffers {*}$buffers
        incr removed [llength $buffers]
        replace_cell [get_cells [$inst getName]] $outer_gate_cell
        incr resized
    }
}
estimate_parasitics -placement
puts "Clock: $removed buffers removed below the clk pin and the gates that drive gates, $resized of those gates resized to $outer_gate_cell"

set target [report_spread "before balancing"]

# Lift the loop buffer of the x_line and wl gates (flow/pre_cts.tcl) up the
# tree, to the first net that takes their flops to the median or before it,
# and then delay it back to the median. The tree builder hangs it at a leaf
# like any gate, so the buffer and the tree below it put these flops about
# 100 ps after the rest, and each level lifted also lengthens the path that
# both ends of the loop share.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc pin_arrival {iterm} {
    return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

set loop_root NULL
foreach inst [$block getInsts] {
    if {[string match clock_loop_root* [$inst getName]]} {
        set loop_root $inst
    }
}
if {$loop_root ne "NULL"} {
    set loop_input [$loop_root findITerm A]
    set loop_sinks [flops_below [output_net $loop_root] 1]
    set loop_mean [mean_arrival $loop_sinks]
    set input_arrival [pin_arrival $loop_input]
    set net [$loop_input getNet]
    set chosen $net
    set levels 0
    set overshoot 0
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
        set upper [driver_of $net]
        if {$upper eq "NULL"} {
            break
        }
        set chosen $net
        incr levels
        if {$loop_mean - ($input_arrival - [pin_arrival $upper]) < $target} {
            set overshoot 1
            break
        }
    }
    if {$levels} {
        $loop_input disconnect
        $loop_input connect $chosen
        estimate_parasitics -placement
    }

    # Take the last level even where it lands before the median, and delay the
    # loop buffer back to the median by whole buffers. The level steps are
    # 100 ps and more near the root, so stopping a level short left the loop
    # flops 200 ps after the median on 8e208e0.
    set lifted_mean [mean_arrival $loop_sinks]
    set count [expr {int(($target - $lifted_mean) / $balance_step + 0.5)}]
    if {$count > 0} {
        delay_pin "[$loop_root getName]/A" $count
        estimate_parasitics -placement
    } else {
        set count 0
    }
    puts [format "Clock: loop flops at %.0f ps against a median of %.0f ps before the lift, clock_loop_root lifted %d levels to %s%s (flops at %.0f ps), %d buffers ahead of it, flops now at %.0f ps" \
        $loop_mean $target $levels [$chosen getName] [expr {$overshoot ? ", one past the median" : ""}] $lifted_mean $count [mean_arrival $loop_sinks]]
}

# Delay the ungated branch at its root by no more than brings its latest
# flops to the median, and leave its early units to the rounds below. Delayed
# by its own median on the operand path v2 (four buffers), it took the link
# layer's gated flops past all others, the 99th percentile of every flop from
# 536 to 571 ps, and the worst setup path after the tree (-120.1 ps) started
# at one of them, clocked at 547 ps.
# Find the ungated branch's root buffer, whose name insert_buffer extended
set free_root NULL
foreach inst [$block getInsts] {
    if {[string match clock_free_root* [$inst getName]]} {
        set free_root $inst
    }
}
if {$free_root ne "NULL"} {
    set free_sinks [flops_below [output_net $free_root] 1]
    set free_arrivals [lmap pin $free_sinks {get_property [get_pins $pin] arrival_max_rise}]
    set count [expr {int(($target - [percentile $free_arrivals 0.99]) / $balance_step)}]
    if {$count > 0} {
        delay_pin "[$free_root getName]/A" $count
        estimate_parasitics -placement
    }
    report_spread "after $count buffers ahead of the ungated branch"
}

# Collect the units: gates without a gate below, and group buffers
set units {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_gate $master] && ![string match u_block_gate.* [$inst getName]]} {
        set pin "[$inst getName]/CLK"
    } elseif {[string match clock_*group_* [$inst getName]]} {
        set pin "[$inst getName]/A"
    } else {
        continue
    }
    set sinks [flops_below [output_net $inst] 0]
    if {[llength $sinks]} {
        lappend units [list $pin $sinks]
    }
}
puts "Clock: [llength $units] units"

# Delay the early units, in two rounds
foreach round {1 2} {
    set delayed 0
    foreach entry $units {
        lassign $entry pin sinks
        set count [expr {min($balance_limit, int(($target - [mean_arrival $sinks]) / $balance_step + 0.5))}]
        if {$count < 1} {
            continue
        }
        delay_pin $pin $count
        incr delayed
    }
    estimate_parasitics -placement
    report_spread "after delaying $delayed units in round $round, $::clock_balance_added buffers in all"
}
