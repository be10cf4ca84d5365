# Far atomic engine constraints

# Select the mode that signoff names, func by default
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "atomic_engine.sdc: unknown mode $mode"
}

# The flow sets SCAN_ENABLE_FREE, so that test_scan_en is left free in func too
# and the shift paths get hold repair.
set scan_enable_free [expr {[info exists ::env(SCAN_ENABLE_FREE)] && $::env(SCAN_ENABLE_FREE)}]
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# Clocks, in ps as the ASAP7 Liberty
if {$mode eq "func"} {
    set core_period 1111
} else {
    set core_period 10000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so their delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# Test mode
if {$mode eq "func"} {
    set test_value 0
} else {
    set test_value 1
}

# Hold the reset bypass in its mode: in func the synchronizers drive the resets,
# and in shift the reset pins drive them directly.
set_case_analysis $test_value [get_ports test_mode]

# Hold the scan enable at 0 in func. In shift it is left free and timed with
# the scan ports, because OpenSTA passes no clock edge through a clock gate
# whose test enable is held at 1.
set scan_enable_held [expr {$mode eq "func" && !$scan_enable_free}]
if {$scan_enable_held} {
    set_case_analysis 0 [get_ports test_scan_en]
}

# Port drivers and loads (fF)
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

if {$mode eq "func"} {
    set data_array_budget 390
    set tag_budget 445
    set mesh_budget 500
    set scan_budget 390
} else {
    set data_array_budget 5000
    set tag_budget 5000
    set mesh_budget 5000
    set scan_budget 5000
}

# data array
set inputs [get_ports -filter "direction == input" da_*]
set outputs [get_ports -filter "direction == output" da_*]
set_input_delay {*}$core -max $data_array_budget $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $data_array_budget $outputs
set_output_delay {*}$core -min 0 $outputs

# tag pipeline
set inputs [get_ports -filter "direction == input" tag_*]
set outputs [get_ports -filter "direction == output" tag_*]
set_input_delay {*}$core -max $tag_budget $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $tag_budget $outputs
set_output_delay {*}$core -min 0 $outputs

# mesh stop
set inputs [get_ports -filter "direction == input" mesh_*]
set outputs [get_ports -filter "direction == output" mesh_*]
set_input_delay {*}$core -max $mesh_budget $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $mesh_budget $outputs
set_output_delay {*}$core -min 0 $outputs

# scan chains 0 to 15
set inputs {}
set outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend inputs [get_ports "test_scan_in\[$chain\]"]
    lappend outputs [get_ports "test_scan_out\[$chain\]"]
}
set_input_delay {*}$core -max $scan_budget $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $scan_budget $outputs
set_output_delay {*}$core -min 0 $outputs

# APB and scan chain 16, at half the pclk period
set inputs [concat [get_ports -filter "direction == input" apb_*] [get_ports {test_scan_in[16]}]]
set outputs [concat [get_ports -filter "direction == output" apb_*] [get_ports {test_scan_out[16]}]]
set_input_delay {*}$apb -max 5000 $inputs
set_input_delay {*}$apb -min 0 $inputs
set_output_delay {*}$apb -max 5000 $outputs
set_output_delay {*}$apb -min 0 $outputs

# scan enable
if {!$scan_enable_held} {
    set enable [get_ports test_scan_en]
    set_input_delay {*}$core -max $scan_budget $enable
    set_input_delay {*}$core -min 0 $enable
}

# The scan enable is timed against clk, which clocks every clock gate and every
# chain but 16. Timed against pclk as well, its paths to the other clock's
# registers would be crossings, and a crossing's bound of one core period
# cannot cover the port budget of half the shift period. So in shift the SE
# pins of the pclk chain are held at 1 instead, and they are not timed.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_pins -of_objects [all_registers -clock pclk] -filter "name == SE"]
}

# In func the flow times the enable for hold alone, which does not depend on
# the period. Its setup is timed in shift, at 10 ns.
if {$mode eq "func" && $scan_enable_free} {
    set_false_path -setup -from [get_ports test_scan_en]
}

# Asynchronous resets. Their input delays count from the clock edge itself,
# not from the mean arrival at the registers, because the bound below ignores
# clock latency and the reset pins have no port budget.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set async_inputs [get_ports {rst_n presetn}]

# rst_n and presetn are asserted without a clock and released through two-stage
# synchronizers (in shift, straight from the pins). Bound them to one core period.
set_max_delay -ignore_clock_latency 1111 -from $async_inputs

# The reset pins have no clock to hold against, so they get no hold check.
set_false_path -hold -from $async_inputs

# Clock-domain crossings

# APB writes, the BIST start and counter reads reach clk through synchronized
# handshakes with held data. Bound them to one core period.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks pclk] -to [get_clocks clk]

# Status bits and read data reach pclk through synchronizers and held registers.
# Bound them to one core period as well.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to [get_clocks pclk]

# pclk and clk have no phase relation, so a hold check from pclk to clk means nothing.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Nor does one from clk to pclk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
