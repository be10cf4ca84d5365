# Clock gate split

set block [ord::get_db_block]

# Split every clock gate below the block gate into gates of at most
# CLOCK_GATE_MAX_SINKS loads, each placed among its share of the loads. The tree
# builder balances each gate with its whole subtree, so a gate over hundreds of
# flops is clocked hundreds of ps before them, and its enable check loses that.
# The copies share the enable and test enable, so the function is unchanged.
# The split runs before the placement repair, so that the enable nets, now with
# a load at each copy, are buffered and repaired at their final length. When
# the split ran before the tree instead, the worst endpoint after the tree of
# 90d602e (-521 ps) was the enable of such a copy.
proc split_loads {loads limit span} {
    set count [llength $loads]
    if {$count == 0} {
        return {}
    }
    set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
    set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {$count <= $limit && ($span <= 0 || $count < 2 || $width + $height <= $span)} {
        return [list $loads]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set groups [expr {max(2, ($count + $limit - 1) / $limit)}]
    set first [expr {($count * ($groups / 2)) / $groups}]
    return [concat [split_loads [lrange $sorted 0 [expr {$first - 1}]] $limit $span] \
        [split_loads [lrange $sorted $first end] $limit $span]]
}

set gate_limit [expr {[info exists ::env(CLOCK_GATE_MAX_SINKS)] ? $::env(CLOCK_GATE_MAX_SINKS) : 64}]

# The tree stage also splits by extent, given in um as the half-perimeter of
# a gate's loads, and names those copies apart from the placement's.
set gate_span [expr {[info exists ::clock_gate_max_span] ? int($::clock_gate_max_span * [$block getDbUnitsPerMicron]) : 0}]
set copy_suffix [expr {[info exists ::clock_gate_copy_suffix] ? $::clock_gate_copy_suffix : "_split"}]
set leaf_gates {}
set upper_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match u_block_gate.* [$inst getName]]} {
        continue
    }
    set drives_gate 0
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[string match ICG* [[[$load getInst] getMaster] getName]] && [$load isInputSignal]} {
            set drives_gate 1
        }
    }
    if {$drives_gate} {
        lappend upper_gates $inst
    } else {
        lappend leaf_gates $inst
    }
}

# Split the gates next to the flops first, so that their copies count as loads
# of the gates above them
set added 0
foreach gate [concat $leaf_gates $upper_gates] {
    set output [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
            lassign [[$load getInst] getLocation] x y
            lappend loads [list $load $x $y]
        }
    }
    set groups [split_loads $loads $gate_limit $gate_span]
    if {[llength $groups] < 2} {
        continue
    }
    set master [$gate getMaster]
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set copy [odb::dbInst_create $block $master "[$gate getName]${copy_suffix}$index"]
        set net [odb::dbNet_create $block "[$output getName]${copy_suffix}$index"]
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$copy findITerm GCLK] connect $net
        set sum_x 0
        set sum_y 0
        foreach load $group {
            lassign $load iterm x y
            $iterm disconnect
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        set size [llength $group]
        $copy setLocation [expr {$sum_x / $size}] [expr {$sum_y / $size}]
        $copy setPlacementStatus PLACED
        incr added
    }

    # Move the original among the loads that it kept
    set sum_x 0
    set sum_y 0
    foreach load [lindex $groups 0] {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
    }
    set size [llength [lindex $groups 0]]
    $gate setLocation [expr {$sum_x / $size}] [expr {$sum_y / $size}]
}
global_connect
puts "Place: [llength $leaf_gates] gates next to flops and [llength $upper_gates] above them, $added copies added for at most $gate_limit loads a gate"
