# Clock balance

# The tree builder balances each branch against the slowest one with chains of
# delay buffers, and balances a clock gate's pin rather than the flops below
# it. On the tree of 4215de7 the flops that the ungated clock reaches arrived
# about 150 ps after the median (25 delay buffers at its root), and the flops
# below some gates about 150 ps before it. Shorten the delay chains whose flops
# are late, then delay the clock pins of the gates whose flops are early, each
# by whole buffers, towards the median arrival of all flops.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set balance_cell BUFx12_ASAP7_75t_L
set balance_step 20.0
set balance_limit 12

# Find a pin by its database name, whose brackets are already escaped
proc pin_of {name} {
    return [get_pins $name]
}

proc percentile {values fraction} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

proc is_flop {master} {
    return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Return the clock pins of the flops below a net, through buffers and, when
# through_gates is set, through clock gates. Without it, return nothing when a
# gate hangs below.
proc flops_below {net through_gates} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach load [loads_of $net] {
            set inst [$load getInst]
            set master [$inst getMaster]
            set name [$master getName]
            if {[string match ICG* $name] && !$through_gates} {
                return {}
            }
            if {[string match ICG* $name] || [string match BUFx* $name]} {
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
        set sum [expr {$sum + [get_property [pin_of $name] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc flop_arrivals {} {
    set arrivals {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_flop [$inst getMaster]]} {
            continue
        }
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
            continue
        }
        lappend arrivals [get_property [pin_of "[$inst getName]/CLK"] arrival_max_rise]
    }
    return $arrivals
}

proc report_spread {label} {
    set arrivals [flop_arrivals]
    puts [format "Clock: flops at %.0f / %.0f / %.0f / %.0f ps (5th, 50th, 95th, 99th percentile) %s" \
        [percentile $arrivals 0.05] [percentile $arrivals 0.5] [percentile $arrivals 0.95] \
        [percentile $arrivals 0.99] $label]
    return [percentile $arrivals 0.5]
}

set target [report_spread "before balancing"]

# Collect the tree builder's delay chains, each from its first buffer
set chains {}
foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
        continue
    }
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "" && [string match delaybuf_* [$driver getName]] \
            && [llength [loads_of [output_net $driver]]] == 1} {
        continue
    }
    set chain [list $inst]
    while {1} {
        set loads [loads_of [output_net [lindex $chain end]]]
        if {[llength $loads] != 1 || ![string match delaybuf_* [[[lindex $loads 0] getInst] getName]]} {
            break
        }
        lappend chain [[lindex $loads 0] getInst]
    }
    lappend chains $chain
}
puts "Clock: [llength $chains] delay chains"

# Shorten the chains whose flops are late, the earliest chains first
set ordered {}
foreach chain $chains {
    set first [lindex $chain 0]
    lappend ordered [list [get_property [pin_of "[$first getName]/A"] arrival_max_rise] $chain]
}
set removed 0
foreach entry [lsort -real -index 0 $ordered] {
    set chain [lindex $entry 1]
    set last [lindex $chain end]
    set sinks [flops_below [output_net $last] 1]
    if {![llength $sinks]} {
        continue
    }
    set start [get_property [pin_of "[[lindex $chain 0] getName]/A"] arrival_max_rise]
    set end [get_property [pin_of "[$last getName]/Y"] arrival_max_rise]
    set step [expr {($end - $start) / [llength $chain]}]
    set count [expr {min([llength $chain], int(([mean_arrival $sinks] - $target) / $step))}]
    if {$count < 1} {
        continue
    }
    set names {}
    foreach inst [lrange $chain end-[expr {$count - 1}] end] {
        lappend names [$inst getName]
    }
    # Name each buffer, since remove_buffers without a match removes them all
    foreach name $names {
        if {[$block findInst $name] eq "NULL"} {
            utl::error FLW 933 "Delay buffer $name not found for removal."
        }
    }
    remove_buffers {*}$names
    incr removed $count
}
estimate_parasitics -placement
report_spread "after removing $removed delay buffers"

# Delay the gates whose flops are early, in two rounds
set gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match u_block_gate.* [$inst getName]]} {
        continue
    }
    set sinks [flops_below [[$inst findITerm GCLK] getNet] 0]
    if {[llength $sinks]} {
        lappend gates [list $inst $sinks]
    }
}
set added 0
foreach round {1 2} {
    foreach entry $gates {
        lassign $entry gate sinks
        set count [expr {min($balance_limit, int(($target - [mean_arrival $sinks]) / $balance_step))}]
        if {$count < 1} {
            continue
        }
        set name [$gate getName]
        lassign [$gate getLocation] x y
        for {set index 0} {$index < $count} {incr index} {
            incr added
            insert_buffer -buffer_cell $balance_cell -load_pins [pin_of "$name/CLK"] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name clock_balance_$added -net_name clock_balance_net_$added
        }
    }
    estimate_parasitics -placement
    report_spread "after delaying gates in round $round, $added buffers in all"
}
