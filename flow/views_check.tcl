# Hand-off views read back

source $::env(SCRIPTS_DIR)/util.tcl
set views $::env(VIEWS)
set check $::env(VIEW_CHECK)
set failures 0

proc fail {message} {
    global failures
    puts "Views: FAIL $message"
    incr failures
}

# Read the worst path of each interface from a report of flow/views.tcl
proc read_worst {file_name} {
    set worst {}
    set handle [open $file_name]
    foreach line [split [read $handle] \n] {
        if {[llength $line] >= 4 && [lindex $line 0] ni {"#" mean_arrival}} {
            dict set worst [lrange $line 0 2] [lindex $line 3]
        }
    }
    close $handle
    return $worst
}

set interfaces {
    data_array da_*
    mesh_stop mesh_*
    tag_pipeline tag_*
    apb apb_*
    test test_*
}

if {$check eq "abstract"} {
    # Read the abstract into a fresh database, as the top does
    log_cmd read_lef $::env(TECH_LEF)
    log_cmd read_lef $views/atomic_engine.lef
    set db [ord::get_db]
    set master [$db findMaster atomic_engine]
    if {$master eq "NULL"} {
        error "Views: the abstract has no macro atomic_engine"
    }
    set dbu [[$db getTech] getDbUnitsPerMicron]
    puts [format "Views: abstract %.3f x %.3f um" [expr {[$master getWidth] / double($dbu)}] \
        [expr {[$master getHeight] / double($dbu)}]]

    # Count signal pins and the M9 shapes of each supply pin
    set signal_pins 0
    foreach mterm [$master getMTerms] {
        set type [$mterm getSigType]
        if {$type eq "SIGNAL" || $type eq "CLOCK"} {
            incr signal_pins
            if {[llength [$mterm getMPins]] == 0} {
                fail "signal pin [$mterm getName] has no shape"
            }
            continue
        }
        set shapes 0
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M9"} {
                    fail "supply pin [$mterm getName] has a shape on [[$box getTechLayer] getName]"
                }
                incr shapes
            }
        }
        puts "Views: supply pin [$mterm getName], $shapes shapes on M9"
        if {$shapes == 0} {
            fail "supply pin [$mterm getName] has no shape"
        }
    }
    puts "Views: $signal_pins signal pins in the abstract"
    foreach rail {VDD VSS} {
        if {[$master findMTerm $rail] eq "NULL"} {
            fail "the abstract has no supply pin $rail"
        }
    }

    # Check the keep-out: free on M1 to M7, covered on M8 and M9
    set keepout_side [expr {int(20.0 * $dbu)}]
    set keepout [odb::Rect]
    $keepout init [expr {[$master getWidth] - $keepout_side}] [expr {[$master getHeight] - $keepout_side}] \
        [$master getWidth] [$master getHeight]
    set covered {}
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        set inside [expr {[$box xMax] > [$keepout xMin] && [$box yMax] > [$keepout yMin]}]
        if {$inside && $layer ni {M8 M9 V8}} {
            fail "an obstruction on $layer reaches into the keep-out"
        }
        if {$layer in {M8 M9} && [$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin] \
            && [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
            lappend covered $layer
        }
    }
    foreach layer {M8 M9} {
        if {$layer ni $covered} {
            fail "the keep-out is not covered on $layer"
        }
    }

    # Read the three models on the abstract, each as a corner of its own
    set corners {slow typical fast}
    define_corners {*}$corners
    foreach corner $corners {
        log_cmd read_liberty -corner $corner $views/atomic_engine_func_$corner.lib
    }

    # Wrap the block in a top that has its ports, from the netlist view
    set ports {}
    set handle [open $views/atomic_engine.v]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range port]} {
            lappend ports [list $direction $range $port]
        } elseif {[regexp {^\s*(wire|[A-Za-z][A-Za-z0-9_]*\s+[A-Za-z\\])} $line] && [llength $ports] > 0} {
            break
        }
    }
    close $handle
    set wrapper [open $views/reports/atomic_engine_wrapper.v w]
    puts $wrapper "module atomic_engine_wrapper ([join [lmap port $ports {lindex $port 2}] {, }]);"
    foreach port $ports {
        lassign $port direction range name
        puts $wrapper "  $direction $range$name;"
    }
    puts $wrapper "  atomic_engine u_engine ([join [lmap port $ports {format .%s(%s) [lindex $port 2] [lindex $port 2]}] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    log_cmd read_verilog $views/reports/atomic_engine_wrapper.v
    log_cmd link_design atomic_engine_wrapper

    # Time every port of the models against ideal clocks at the pins
    create_clock -name clk -period 1111 [get_ports clk]
    create_clock -name pclk -period 10000 [get_ports pclk]
    set_clock_groups -asynchronous -group clk -group pclk
    set_propagated_clock [all_clocks]
    set apb_ports [concat [get_ports apb_*] [get_ports {test_scan_in[16] test_scan_out[16]}]]
    set core_inputs {}
    foreach port [all_inputs] {
        if {[get_name $port] ni {clk pclk} && [lsearch -exact $apb_ports $port] < 0} {
            lappend core_inputs $port
        }
    }
    set core_outputs {}
    foreach port [all_outputs] {
        if {[lsearch -exact $apb_ports $port] < 0} {
            lappend core_outputs $port
        }
    }
    set_input_delay 0 -clock clk $core_inputs
    set_output_delay 0 -clock clk $core_outputs
    set_input_delay 0 -clock pclk [get_ports -filter "direction == input" {apb_* test_scan_in[16]}]
    set_output_delay 0 -clock pclk [get_ports -filter "direction == output" {apb_* test_scan_out[16]}]

    # Report the worst port paths of each model. A faster corner must leave
    # more setup slack at the outputs, or its model holds another corner's
    # times.
    set output_slack {}
    foreach corner $corners {
        puts "Views: model $corner"
        report_checks -corner $corner -path_delay max -to $core_outputs -format end
        report_checks -corner $corner -path_delay max -from $core_inputs -format end
        report_checks -corner $corner -path_delay min -from $core_inputs -format end
        set path [lindex [find_timing_paths -corner $corner -path_delay max -to $core_outputs -sort_by_slack] 0]
        if {$path eq ""} {
            fail "the $corner model has no path to an output"
            dict set output_slack $corner 0
            continue
        }
        dict set output_slack $corner [get_property $path slack]
        puts [format "Views: %s model, worst output setup slack %.1f ps at %s" $corner \
            [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
    # Compare the slow model's clock-to-output times with flat timing
    set handle [open $views/reports/flat_outputs.txt]
    foreach line [split [string trim [read $handle]] \n] {
        lassign $line port flat_arrival
        set path [lindex [find_timing_paths -corner slow -to [get_ports $port] -path_delay max] 0]
        if {$path eq ""} {
            fail "the slow model has no path to $port"
            continue
        }
        set arrival [sta::format_time [$path data_arrival_time] 3]
        puts [format "Views: clock to %s, %.1f ps in the slow model and %.1f ps flat" $port $arrival $flat_arrival]
        if {abs($arrival - $flat_arrival) > 2.0} {
            fail [format "the slow model gives %.1f ps to %s, flat timing %.1f ps" $arrival $port $flat_arrival]
        }
    }
    close $handle

    if {!([dict get $output_slack slow] < [dict get $output_slack typical] \
        && [dict get $output_slack typical] < [dict get $output_slack fast])} {
        fail "the models' output times do not fall from slow to typical to fast"
    }
}

if {$check eq "netlist"} {
    # Read the netlist, the constraints and the parasitics of the views
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    log_cmd read_lef $::env(TECH_LEF)
    log_cmd read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        log_cmd read_lef $lef
    }
    log_cmd read_verilog $views/atomic_engine.v
    log_cmd link_design atomic_engine
    log_cmd read_sdc $views/atomic_engine_func.sdc
    log_cmd read_spef $views/atomic_engine.spef

    # Compare the worst port paths with those of the session that wrote the models
    set written [read_worst $views/reports/atomic_engine_func_slow.txt]
    foreach {interface pattern} $interfaces {
        foreach direction {input output} {
            set ports [get_ports -quiet -filter "direction == $direction" $pattern]
            if {[llength $ports] == 0} {
                continue
            }
            set option [expr {$direction eq "input" ? "-from" : "-to"}]
            foreach check {max min} {
                set key [list $interface $direction $check]
                set path [lindex [find_timing_paths $option $ports -path_delay $check -sort_by_slack] 0]
                if {$path eq ""} {
                    fail "no $check path at the $direction ports of $interface"
                    continue
                }
                set slack [get_property $path slack]
                puts [format "Views: %s %s %s slack %.1f ps at %s" $interface $direction $check $slack \
                    [get_full_name [get_property $path endpoint]]]
                if {![dict exists $written $key]} {
                    fail "the model session has no $key"
                } elseif {abs($slack - [dict get $written $key]) > 1.0} {
                    fail [format "%s reads %.1f ps from the views and %.1f ps from the database" $key \
                        $slack [dict get $written $key]]
                }
            }
        }
    }

    # Record the clock-to-output time of the worst output of each interface
    # as the slow model should give it: no derate, no load, and the parasitics
    # read again after the loads change
    unset_timing_derate
    set_load 0 [all_outputs]
    log_cmd read_spef $views/atomic_engine.spef
    set flat [open $views/reports/flat_outputs.txt w]
    foreach {interface pattern} $interfaces {
        set ports [get_ports -quiet -filter "direction == output" $pattern]
        set path [lindex [find_timing_paths -to $ports -path_delay max -sort_by_slack] 0]
        if {$path eq ""} {
            continue
        }
        set port [get_full_name [get_property $path endpoint]]
        set arrival [sta::format_time [$path data_arrival_time] 3]
        puts $flat "$port $arrival"
        puts "Views: flat clock to $port $arrival ps without derate or load"
    }
    close $flat
}

if {$check eq "power_netlist"} {
    # Link the netlist with supply pins and count its cells and ports
    log_cmd read_lef $::env(TECH_LEF)
    log_cmd read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        log_cmd read_lef $lef
    }
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    log_cmd read_verilog $views/atomic_engine_power.v
    log_cmd link_design atomic_engine
    set block [ord::get_db_block]
    set counts {}
    set handle [open $views/reports/layout.txt]
    foreach line [split [string trim [read $handle]] \n] {
        dict set counts [lindex $line 0] [lindex $line 1]
    }
    close $handle
    set instances [llength [$block getInsts]]
    set ports [llength [$block getBTerms]]
    puts "Views: netlist with supply pins, $instances cells and $ports ports"
    if {$instances != [dict get $counts instances] || $ports != [dict get $counts ports]} {
        fail "the database has [dict get $counts instances] cells and [dict get $counts ports] ports"
    }

    # Check every supply connection. The macros' Liberty has no supply pins,
    # so the link leaves theirs open, and those are counted in the text.
    set open_macro_pins 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} || [$iterm getNet] ne "NULL"} {
                continue
            }
            if {[[$inst getMaster] isBlock]} {
                incr open_macro_pins
            } else {
                fail "[$inst getName] [[$iterm getMTerm] getName] is not connected"
            }
        }
    }
    set handle [open $views/atomic_engine_power.v]
    set text [read $handle]
    close $handle
    foreach rail {VDD VSS} {
        set connections [regexp -all "\\.$rail\\($rail\\)" $text]
        puts "Views: $rail connects $connections cells in the text"
        if {$connections != $instances} {
            fail "$rail connects $connections of $instances cells"
        }
    }
    puts "Views: $open_macro_pins macro supply pins left open by the link, connected in the text"

    # Read the constraints of shift, which no other session reads back
    log_cmd read_sdc $views/atomic_engine_shift.sdc
    puts "Views: shift constraints read, [llength [all_clocks]] clocks"
}

if {$failures > 0} {
    error "Views: $failures failures in the $check check"
}
puts "Views: $check check passed"
