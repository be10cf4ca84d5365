# Atomic engine synthesis

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Map to RVT and LVT. Registers take the first library that has them, RVT.
set map_libs {}
foreach lib $::env(LIB_FILES) {
    if {![regexp {_SLVT_} [file tail $lib]]} {
        lappend map_libs $lib
    }
}
set map_lib_args {}
foreach lib $map_libs {
    lappend map_lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
    lappend dont_use_args -dont_use $cell
}

# Keep the clock gates of the RTL
setattr -set keep 1 t:$::env(CLOCK_GATE_CELL)

# Map the register arrays to flops under their RTL names. As memories they
# were widened to fewer words and had read registers moved onto their
# addresses, so that a flop named after one entry held another. Tcl has its
# own proc, hence the prefix.
yosys proc
memory_collect
memory_map

# Keep each RTL register a flop of its own until mapping. Flops with the same
# inputs (bist_expected, flit copies, fetch_slot) were merged, which left the
# other RTL names with no flop to compare against. Flops that the RTL keeps
# stay kept.
setattr -set keep 1 -set kept_apart 1 t:\$*dff* a:keep %d

# Elaborate and optimize, as the stock synth script does but with the
# undefined start value of a register kept as it is. Without that, opt_dff
# tied off registers that are only ever loaded with a constant (the stream
# buffer's valid bit, flit bits), and their RTL names found no partner in the
# rtl check. Skip the quick generic ABC pass, which leaves adders and counters
# as slow ripple chains that the mapping below cannot undo. The state machines
# keep their RTL encoding, so that each state bit keeps its name.
hierarchy -check -top $::env(DESIGN_NAME)
yosys proc
flatten
opt_expr -keepdc
opt_clean
check
opt -nodffe -nosdff -keepdc
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap
opt_clean
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -fast -keepdc
hierarchy -check
check
chformal -remove
delete t:\$print

# Name registers after the wires they drive
renames -wire
opt -purge -keepdc

# Map latches. Adders go to ABC as plain logic, since the kit's adder cells
# (FAx1, HAxp5) are slow under load and HAxp5 is among the barred cells.
techmap
opt -fast -purge -keepdc
techmap -map $::env(LATCH_MAP_FILE)

# Release the registers, then drop the unread ones
setattr -unset keep -unset kept_apart a:kept_apart
opt_dff -keepdc
opt_clean -purge

# Gate the clocks of enabled registers
set rtl_gates [tee -q -s result.string select -list t:$::env(CLOCK_GATE_CELL)]
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
set all_gates [tee -q -s result.string select -list t:$::env(CLOCK_GATE_CELL)]

# The inserted gates must open in scan shift like the RTL's own gates.
yosys cd $::env(DESIGN_NAME)
set inserted 0
foreach gate $all_gates {
    if {$gate ni $rtl_gates} {
        connect -port [lindex [split $gate /] end] SE test_scan_en
        incr inserted
    }
}
yosys cd ..
puts "Clock gates: [llength $rtl_gates] from the RTL, $inserted inserted"

# Map registers and logic
dfflibmap {*}$map_lib_args {*}$dont_use_args
opt
setundef -zero
abc -script $::env(SYNTH_ABC_SCRIPT) {*}$map_lib_args {*}$dont_use_args \
    -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)
splitnets
opt_clean -purge

# Tie cells and buffers for feed-throughs
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and write
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
