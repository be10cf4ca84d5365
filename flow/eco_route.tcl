# ECO detailed route
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ENGINE_HOME)/flow/stage_figures.tcl
load_design 5_2_eco_placed.odb 5_1_grt.sdc
set ::clock_tree_built 1
source $::env(ENGINE_SDC)
set block [ord::get_db_block]

# Free the nets of pins that stopped an earlier round with DRT-1231. The file
# holds that round's error lines, and every word in them that names a pin
# or an instance frees its nets. The router prints names with their brackets
# escaped, so each word is looked up as printed and unescaped.
set retry [file join $::env(RESULTS_DIR) 5_2_eco_retry.txt]
set freed 0
if {[file exists $retry]} {
    set handle [open $retry]
    set text [read $handle]
    close $handle
    set nets [dict create]
    set words {}
    foreach word [regexp -all -inline {[^\s,;()']+} $text] {
        lappend words $word [string map {\\ {}} $word]
    }
    foreach word [lsort -unique $words] {
        set iterm [$block findITerm $word]
        if {$iterm ne "NULL"} {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set nets [$net getName] $net
            }
            continue
        }
        set inst [$block findInst $word]
        if {$inst ne "NULL"} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL"} {
                    dict set nets [$net getName] $net
                }
            }
        }
    }
    dict for {name net} $nets {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr freed
        }
    }
    if {$freed == 0} {
        utl::error FLW 941 "ECO route: no net found in $retry."
    }
}
puts [format "ECO route: %d more nets freed" $freed]

# Route the freed nets over the kept wires
set_propagated_clock [all_clocks]
set route_args [list -output_drc [file join $::env(REPORTS_DIR) $::env(ECO_STAGE)_drc.rpt] \
    -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_rounds
}
check_antennas -report_file [file join $::env(REPORTS_DIR) $::env(ECO_STAGE)_antennas.log]
if {![design_is_routed]} {
    utl::error FLW 940 "ECO: the design has unrouted nets."
}

# Write the database before the extraction, which orders the wires and drops
# the router's patches (461,014 RECT shapes in the route of 10f1088), so that
# V1 enclosure and M2 and M3 corner spacing then fail in the GDS
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
define_process_corner -ext_model_index 0 X
set spef [file join $::env(RESULTS_DIR) $::env(ECO_STAGE).spef]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
report_stage_figures $::env(ECO_STAGE)
