# Setup repair at placement

# Split the clock gates and buffer their enable nets again
source $::env(CLOCK_GATE_SPLIT_TCL)
repair_design_helper

# Clock each unit gate 100 ps ahead of the registers while repairing, as the
# tree does: on the tree of 0b6c797 the gates' clock pins had a median arrival
# of 662 ps against 762 ps at the registers. After the tree a repair step on
# a gate's enable path took about ten seconds, and here it takes a fraction of
# one. The block gate is left out, since its enable flop sits beside it.
set gate_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == CLK"] {
    if {![string match u_block_gate.* [get_full_name $pin]]} {
        lappend gate_pins $pin
    }
}
set_clock_latency -100 $gate_pins
puts "Place: [llength $gate_pins] clock gates clocked 100 ps early for repair"

# Repair setup with placement parasitics before legalization, with 30 ps kept
# for the spread of the registers' arrivals after the tree (725 to 837 ps from
# the 5th to the 95th percentile on 0b6c797). Without this step the placed
# design of 0b6c797 missed by 298 ps (TNS -197 ns). Ten passes over every
# violating endpoint took four minutes and left -45 ps (TNS -0.1 ns), mostly by
# moving about 750 cells on the worst paths from RVT to LVT.
estimate_parasitics -placement
repair_timing_helper -setup -setup_margin 30 -repair_tns 100 -max_passes 10 -skip_last_gasp
unset_clock_latency $gate_pins
report_tns
report_wns
