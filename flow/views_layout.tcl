# Layout views

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set views $::env(VIEWS)
set results $::env(RESULTS_DIR)

log_cmd read_db $results/6_final.odb
set block [ord::get_db_block]

# Write the abstract with every occupied layer blocked over the whole die
log_cmd write_abstract_lef -bloat_occupied_layers $views/abstract.lef

# Write the netlist for timing without physical cells, and the one for LVS
# with its supply pins and every cell
log_cmd write_verilog -remove_cells [find_physical_only_masters] $views/atomic_engine.v
log_cmd write_verilog -include_pwr_gnd $views/atomic_engine_power.v
puts "Views: atomic_engine.v, atomic_engine_power.v"

# Count what the netlist with supply pins must hold
file mkdir $views/reports
set counts [open $views/reports/layout.txt w]
puts $counts "instances [llength [$block getInsts]]"
puts $counts "ports [llength [$block getBTerms]]"
close $counts

# List the keep-out, the blockage in the north-east corner, and the M9 supply
# straps for the abstract
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set shapes [open $views/abstract_shapes.txt w]
set keepouts 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        puts $shapes [format "keepout %.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] \
            [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        incr keepouts
    }
}
if {$keepouts != 1} {
    error "Views: $keepouts blockages in the north-east corner, where the keep-out should be one"
}
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            puts $shapes [format "strap %s %.3f %.3f %.3f %.3f" [$net getName] [expr {[$box xMin] / double($dbu)}] \
                [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
}
close $shapes
