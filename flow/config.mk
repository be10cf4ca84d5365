# Far atomic engine flow settings

export DESIGN_NAME = atomic_engine
export PLATFORM = asap7

ENGINE_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export ENGINE_HOME
export WORK_HOME ?= $(ENGINE_HOME)/build/flow

# Fix the thread count so that runs repeat exactly.
export NUM_CORES = 8

# Design
export VERILOG_FILES ?= $(ENGINE_HOME)/rtl/atomic_engine_pkg.sv \
	$(filter-out %/atomic_engine_pkg.sv,$(sort $(wildcard $(ENGINE_HOME)/rtl/*.sv)))
export SDC_FILE = $(ENGINE_HOME)/constraints/atomic_engine.sdc

# The hooks after the clock tree read the SDC again, by this name.
export ENGINE_SDC = $(SDC_FILE)

# Leave test_scan_en free in the flow, so that shift paths get hold repair.
export SCAN_ENABLE_FREE = 1

# Macros
KIT_VIEWS = $(FLOW_HOME)/platforms/asap7
MACROS = fakeram7_64x256 fakeram_256x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(KIT_VIEWS)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(KIT_VIEWS)/lib/NLDM/$(macro).lib)

# Corners: synthesis at the slow corner, repair at both
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(ENGINE_HOME)/flow/layer_rc.tcl

# Flops map to RVT. Logic maps to RVT and LVT, which took the ideal-wire worst
# slack from -243 to -74 ps. SLVT leaks about 40 times RVT, so synthesis leaves
# it out (flow/synth.tcl) and only the repairs swap cells to it. On the tree of
# d4147f3 with the grid of c6cc4b3, global route read -65.2 ps (x_line to
# wl_data, 150 ps of skew against it) after 1,161 swaps to LVT, with most cells
# of the worst paths LVT already.
export ASAP7_USE_VT = RVT LVT SLVT

# DFFHQx4 has no scan twin. The platform sets this list with '=', so override it.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(ENGINE_HOME)/flow/synth.tcl
export SYNTH_HIERARCHICAL = 0
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R

# ABC's delay script without its last buffering step. ABC buffered fanout
# without wires: 10,700 buffers of the 150,112 cells of the stream and
# line-buffer port mends, over the synthesis limit of 150,000. Without them
# synthesis gives 139,399 cells, and the placement repair buffers from the
# placed wires (worst setup at placement -30.5 ps with ideal clocks).
export SYNTH_ABC_SCRIPT = $(ENGINE_HOME)/flow/abc_speed.script

# The SDC sets its period through a variable, which the flow cannot read.
export ABC_CLOCK_PERIOD_IN_PS = 1111

# A gate costs about as much as three enable multiplexers, so gate four or more.
export CLOCK_GATE_MIN_FLOPS = 4

# Floorplan: the 2:1 die that flow/floorplan.tcl derives for 48% utilization
# after scan, from the synthesis of the operand path v2 (144,759 cells, 27,463
# um2 of cells after scan and 6,389 um2 of macros, 47.9%)
export DIE_AREA ?= 0 0 379.08 189.54
export CORE_AREA ?= 1.08 1.08 378.00 188.46
export FOOTPRINT_TCL = $(ENGINE_HOME)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(ENGINE_HOME)/flow/scan_swap.tcl
export IO_CONSTRAINTS = $(ENGINE_HOME)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(ENGINE_HOME)/flow/macro_place.tcl
export TAPCELL_TCL = $(ENGINE_HOME)/flow/tapcell.tcl
export PDN_TCL = $(ENGINE_HOME)/flow/pdn.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# Placement
# At 0.62 the placer left the east fifth of the core empty and global route
# detoured through 80 to 100% congestion. At 0.52 the tree of b296240 read
# -92.3 against -124.6 ps, and global route -258.3 against -339.4 ps.
export PLACE_DENSITY = 0.52
export POST_GLOBAL_PLACE_TCL = $(ENGINE_HOME)/flow/scan_stitch.tcl
export POST_RESIZE_TCL = $(ENGINE_HOME)/flow/place_repair.tcl

# One free site on each side of every cell in detailed placement. The first
# detailed-route iteration of the frozen RTL (global route of ae11518, cells
# abutting) left 52,888 violations, 24,000 of them on M2 at the cells' pins
# (end-of-line keep-out 11,424) and 8,200 on M3; half the M2 tracks held back
# at global route had taken only 15% off them. The padding gives the pins of
# neighbouring cells room for their M2 access. Global placement is unpadded.
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

# Clock gates below the block gate are split to at most this many loads each
# before the placement repair, so that no gate is clocked far ahead of its flops.
export CLOCK_GATE_SPLIT_TCL = $(ENGINE_HOME)/flow/split_gates.tcl
export CLOCK_GATE_MAX_SINKS = 64

# Clock tree: port budgets follow the built tree, so repair runs in the hook
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(ENGINE_HOME)/flow/pre_cts.tcl
export POST_CTS_TCL = $(ENGINE_HOME)/flow/post_cts.tcl
export CLOCK_BALANCE_TCL = $(ENGINE_HOME)/flow/balance_clock.tcl
export SCAN_REPAIR_TCL = $(ENGINE_HOME)/flow/scan_repair.tcl
export HOLD_SLACK_MARGIN = 20

# Setup repair before routing aims 20 ps past zero. The second detailed-route
# iteration of d4147f3 read -98.7 ps with its extraction against -35.0 at
# global route.
export SETUP_SLACK_MARGIN = 20

# CTS_ARGS replaces the flow's tree options, so the stock flags are repeated.
# BUFx12 drives the trunk, as its M5 wires are long. LVT buffers take about
# 100 ps off the insertion delay of 26,000 flops.
export CTS_ARGS = -no_insertion_delay -sink_clustering_enable -repair_clock_nets -apply_ndr none \
	-root_buf BUFx12_ASAP7_75t_L -buf_list "BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L"


# With the clock tree built, the SDC gives reference pins behind the gates that
# test_scan_en drives, and the stock metrics report then does not end.
export SKIP_REPORT_METRICS = 1

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Detailed route and the ECO run at their own fixed thread count. At 8 threads
# beside other runs the first detailed-route iteration took 3 hours.
export ROUTE_CORES = 12
export PRE_DETAIL_ROUTE_TCL = $(ENGINE_HOME)/flow/pre_detail_route.tcl

# Global route reports its overflow instead of stopping, so that the hook can
# write the congestion map. flow.mk stops the route stage on any overflow.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose \
	-critical_nets_percentage 10

# Long nets on M2 and M3 (46 and 36 ohm/um) added up to 210 ps each at global
# route. Resistance-aware layer assignment, with the worst tenth of the nets
# routed first, took the tree of b296240 from -314.5 to -82.6 ps (TNS -295.3
# to -29.3 ns) before repair, for 2.5 times the routing time.
export ENABLE_RESISTANCE_AWARE = 1
export PRE_GLOBAL_ROUTE_TCL = $(ENGINE_HOME)/flow/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(ENGINE_HOME)/flow/global_route.tcl

# The flow's own repair at global route (design, setup and hold together) is
# too slow at this size. flow/global_route.tcl repairs setup alone, in bounded
# passes, and hold is repaired after the clock tree.
export SKIP_INCREMENTAL_REPAIR = 1

# ECO on the routed database (flow/eco.tcl): setup and hold are repaired with
# extracted parasitics to these margins, in ps, which leave room for the
# difference between the flow's extraction and sign-off's.
export ECO_TCL = $(ENGINE_HOME)/flow/eco.tcl
export ECO_ROUTE_TCL = $(ENGINE_HOME)/flow/eco_route.tcl
export ECO_EXTRACT_TCL = $(ENGINE_HOME)/flow/eco_extract.tcl
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN = 8

# Slew and capacitance are repaired to 10% inside their limits, since sign-off's
# extraction put four scan inputs up to 3.4 ps over the 320 ps limit at SS on
# the ECO of 3f7dbd7, which the flow's extraction read as met.
export ECO_SLEW_MARGIN = 10

# Each setup move on the routed database takes about 15 s, most of it in
# retiming the whole design, so only the worst endpoint is repaired in each
# pass. Without -skip_last_gasp the repair went on past its passes (151 moves
# in 40 minutes on the global-route database of 3a2f1e6). The repair stops
# sooner when its worst endpoint no longer improves: 27 passes on the third
# layout of db4b0b7, which left its clock-gate enables at -6.8 ps.
export ECO_SETUP_TNS_PERCENT = 0
export ECO_SETUP_PASSES = 40

# ECO passes, each from the routed database of the one before (flow/flow.mk).
# One pass only: the second pass on the layout of db4b0b7 stopped in its slew
# repair (RSZ-0074, a global route that reached 49 of the 50 pins of a net
# that the first pass had buffered).
export ECO_PASSES = 1

# Final report and GDS: the kit gives M8 and M9 no resistance, and the
# fakeregfile has no layout.
export PRE_FINAL_REPORT_TCL = $(ENGINE_HOME)/flow/pre_final_report.tcl
export POST_FINAL_REPORT_TCL = $(ENGINE_HOME)/flow/post_final_report.tcl
export GDS_ALLOW_EMPTY = fake.*
