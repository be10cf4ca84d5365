# Atomic engine flow targets

ENGINE_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_BUILD := $(ENGINE_HOME)/build/flow
FLOW_RESULTS := $(FLOW_BUILD)/results/asap7/atomic_engine/base
FLOW_STAMPS := $(FLOW_BUILD)/stamps
FLOW_REPORTS := $(FLOW_BUILD)/reports/asap7/atomic_engine/base
VIEWS ?= $(ENGINE_HOME)/build/views
# The flow's steps run one at a time, even under make -j.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ENGINE_HOME)/flow/config.mk
FLOW_PYTHON ?= /usr/bin/python3

# Detailed route and the ECO take their thread count from flow/config.mk.
ROUTE_CORES := $(shell sed -n 's/^export ROUTE_CORES = *//p' $(ENGINE_HOME)/flow/config.mk)
ROUTE_MALLOC := /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
ifeq ($(ROUTE_CORES),)
$(error flow/config.mk sets no ROUTE_CORES)
endif
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)

.PHONY: synthesis synth-report floorplan place place-report check-floorplan check-floorplan-placed layout-picture flow-digests
.PHONY: cts cts-trial endpoint-report place-endpoints global-route route route-resume eco final views routed-picture

synthesis: $(FLOW_STAMPS)/synthesis.done
floorplan: $(FLOW_STAMPS)/floorplan.done
global-place: $(FLOW_STAMPS)/global_place.done
place: $(FLOW_STAMPS)/place.done
cts: $(FLOW_STAMPS)/cts.done
global-route: $(FLOW_STAMPS)/global_route.done
route: $(FLOW_STAMPS)/route.done
eco: $(FLOW_STAMPS)/eco.done
final: $(FLOW_STAMPS)/final.done
views: $(VIEWS)/views.done

# Each stage reruns when the digest of its inputs changes or an earlier stage
# reran. Rewrite a digest only when it changes, so that its time marks a change.
$(FLOW_STAMPS)/%.digest: flow-digests
	@mkdir -p $(@D)
	@cd $(ENGINE_HOME) && $(FLOW_PYTHON) flow/stage_digest.py $* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Flow: $* inputs changed"; fi

flow-digests:

$(FLOW_STAMPS)/synthesis.done: $(FLOW_STAMPS)/synthesis.digest
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

# Timing of the synthesized netlist with ideal wires
synth-report: synthesis
	$(ORFS) run RUN_SCRIPT=$(ENGINE_HOME)/flow/report_synth.tcl

# Copy the constraints in afresh, since synthesis does not read them
$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/floorplan.digest $(FLOW_STAMPS)/synthesis.done
	cp $(ENGINE_HOME)/constraints/atomic_engine.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	touch $@

# Global placement with the scan chains stitched in its hook, where CI stops.
# It reruns on the digest of the whole place stage, which the rest of the stage
# then takes up from 3_3_place_gp.odb.
.PHONY: global-place check-placed
$(FLOW_STAMPS)/global_place.done: $(FLOW_STAMPS)/place.digest $(FLOW_STAMPS)/floorplan.done
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

# Resize and repair (flow/place_repair.tcl), then detailed placement
$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/place.digest $(FLOW_STAMPS)/global_place.done
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

# Clock tree, then repair with the SDC read again (flow/post_cts.tcl)
$(FLOW_STAMPS)/cts.done: $(FLOW_STAMPS)/cts.digest $(FLOW_STAMPS)/place.done
	$(ORFS) do-cts
	touch $@

# Global route, which fails on any overflow, so that detailed route starts
# only without it
$(FLOW_STAMPS)/global_route.done: $(FLOW_STAMPS)/global_route.digest $(FLOW_STAMPS)/cts.done
	$(ORFS) do-5_1_grt
	@overflow=$$(cat $(FLOW_REPORTS)/5_1_grt_overflow.txt) && echo "Route: global route overflow $$overflow" && \
		if [ "$$overflow" != 0 ]; then echo "Route: stopped before detailed route, see $(FLOW_REPORTS)/congestion.png"; exit 1; fi
	touch $@

# Detailed route. Its database is kept as 5_2_droute.odb, which the ECO reads.
# The router runs on jemalloc (Debian's libjemalloc2). With the C library's
# allocator its 12 threads held 48 GB by the end of the first iteration, and
# 36.6 GB at 40% of it, where jemalloc held 23.7 GB. The ECO keeps the C
# library's allocator, because extract_parasitics crashed in odb::orderWires
# under jemalloc on the same database.
$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/route.digest $(FLOW_STAMPS)/global_route.done
	@test -f $(ROUTE_MALLOC) || { echo "Route: $(ROUTE_MALLOC) is missing (apt-get install libjemalloc2)"; exit 1; }
	LD_PRELOAD=$(ROUTE_MALLOC) $(ORFS) do-5_2_route NUM_CORES=$(ROUTE_CORES)
	cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_droute.odb
	touch $@

# Continue a detailed route that a session ended, from its newest snapshot
# (flow/resume_route.tcl). The snapshot must be newer than the route's inputs.
route-resume: $(FLOW_STAMPS)/route.digest $(FLOW_STAMPS)/global_route.done
	@newest=$$(ls -t $(FLOW_RESULTS)/drt_iter*.odb $(FLOW_RESULTS)/resume/drt_iter*.odb 2>/dev/null | head -1); \
	if [ -z "$$newest" ] || [ ! "$$newest" -nt $(FLOW_STAMPS)/route.digest ] || [ ! "$$newest" -nt $(FLOW_STAMPS)/global_route.done ]; then \
		echo "Route: no detailed-route snapshot newer than the route's inputs"; exit 1; fi; \
	echo "Route: resuming from $$newest"
	$(ORFS) run RUN_SCRIPT=$(ENGINE_HOME)/flow/resume_route.tcl RUN_LOG_NAME_STEM=5_2_route_resume NUM_CORES=$(ROUTE_CORES)
	cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_droute.odb
	touch $(FLOW_STAMPS)/route.done

# ECO on the routed database (flow/eco.tcl): setup and hold repair with the
# parasitics of flow/eco_extract.tcl, and a new route of the changed nets (flow/eco_route.tcl)
# into 5_2_route.odb. A round of the route that stops on a pin without access
# point (DRT-1231) is started again with that pin's nets freed as well, up to
# ECO_ROUTE_ROUNDS rounds. The route runs on the C library's allocator, since
# with jemalloc it stopped with signal 11 at the start of pin access on
# 5_2_eco_placed.odb of 089274f, and ran without it.
# A pass whose routed database still misses setup or hold at either corner is
# followed by another from that database, up to ECO_PASSES, because the new
# wires of the first pass on db4b0b7 came out 18 ps slower than the repair's
# estimate from their global route.
ECO_ROUTE_ROUNDS := 4
ECO_PASSES := $(shell sed -n 's/^export ECO_PASSES = *//p' $(ENGINE_HOME)/flow/config.mk)
$(FLOW_STAMPS)/eco.done: $(FLOW_STAMPS)/eco.digest $(FLOW_STAMPS)/route.done
	rm -f $(FLOW_RESULTS)/5_2_droute.spef $(FLOW_RESULTS)/5_2_eco*.odb $(FLOW_RESULTS)/5_2_eco*.spef \
		$(FLOW_RESULTS)/5_2_eco_retry.txt $(FLOW_RESULTS)/5_2_route.odb $(FLOW_REPORTS)/5_2_eco*_figures.txt
	@source=5_2_droute; \
	for pass in $$(seq 1 $(ECO_PASSES)); do \
		stage=5_2_eco; if [ $$pass -gt 1 ]; then stage=5_2_eco$$pass; fi; \
		echo "ECO: pass $$pass from $$source.odb"; \
		rm -f $(FLOW_RESULTS)/5_2_eco_retry.txt $(FLOW_RESULTS)/5_2_eco_placed.odb; \
		if [ $$pass -gt 1 ]; then rm -f $(FLOW_RESULTS)/5_2_route.odb; fi; \
		$(ORFS) run RUN_SCRIPT=$(ENGINE_HOME)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=$${stage}_extract \
			NUM_CORES=$(ROUTE_CORES) ECO_SOURCE=$$source ECO_STAGE=$$stage || exit 1; \
		$(ORFS) run RUN_SCRIPT=$(ENGINE_HOME)/flow/eco.tcl RUN_LOG_NAME_STEM=$$stage \
			NUM_CORES=$(ROUTE_CORES) ECO_SOURCE=$$source ECO_STAGE=$$stage || exit 1; \
		routed=0; \
		for round in $$(seq 1 $(ECO_ROUTE_ROUNDS)); do \
			log=$(FLOW_BUILD)/logs/asap7/atomic_engine/base/$${stage}_route_$$round.log; \
			echo "ECO: pass $$pass, route round $$round"; \
			if $(ORFS) run RUN_SCRIPT=$(ENGINE_HOME)/flow/eco_route.tcl RUN_LOG_NAME_STEM=$${stage}_route_$$round \
				NUM_CORES=$(ROUTE_CORES) ECO_SOURCE=$$source ECO_STAGE=$$stage; then \
				test -f $(FLOW_RESULTS)/5_2_route.odb || { echo "ECO: round $$round wrote no 5_2_route.odb"; exit 1; }; \
				routed=1; break; \
			fi; \
			if ! grep -q 'DRT-1231' $$log; then echo "ECO: round $$round failed"; exit 1; fi; \
			grep 'DRT-1231' $$log >> $(FLOW_RESULTS)/5_2_eco_retry.txt; \
		done; \
		if [ $$routed = 0 ]; then echo "ECO: the route still stops on pins without access after $(ECO_ROUTE_ROUNDS) rounds"; exit 1; fi; \
		figures=$(FLOW_REPORTS)/$${stage}_figures.txt; \
		misses=$$(awk '/^(setup|hold)_wns_/ { if ($$2 + 0 < 0) n++ } END { print n + 0 }' $$figures) || exit 1; \
		grep -q '^setup_wns_slow_ps ' $$figures || { echo "ECO: no setup figure in $$figures"; exit 1; }; \
		echo "ECO: pass $$pass leaves $$misses of setup and hold at the two corners missed"; \
		if [ $$misses = 0 ]; then break; fi; \
		if [ $$pass -lt $(ECO_PASSES) ]; then \
			source=$${stage}_routed; cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/$$source.odb; \
		fi; \
	done
	touch $@

# Filler cells, final report with extracted parasitics, and the GDS
$(FLOW_STAMPS)/final.done: $(FLOW_STAMPS)/final.digest $(FLOW_STAMPS)/eco.done
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
	touch $@

# Hand-off views of the final database, or of another results folder given
# as VIEWS_RESULTS, which is then read as it stands. Each Liberty model is
# written in a session with only its own corner loaded, or the fast model takes
# the slow clock-to-output times. The timing sessions can run side by side
# under make -j, at about 3 GB each.
VIEWS_RESULTS ?= $(FLOW_RESULTS)
VIEW_THREADS ?= 1
ifeq ($(abspath $(VIEWS_RESULTS)),$(FLOW_RESULTS))
VIEWS_SOURCE := $(VIEWS)/source $(FLOW_STAMPS)/views.digest $(FLOW_STAMPS)/final.done
else
VIEWS_SOURCE := $(VIEWS)/source $(VIEWS_RESULTS)/6_final.odb
endif
VIEW_TIMING_SCRIPTS := $(ENGINE_HOME)/flow/views.tcl $(ENGINE_HOME)/constraints/atomic_engine.sdc
VIEW_LAYOUT_SCRIPTS := $(addprefix $(ENGINE_HOME)/flow/,views_layout.tcl abstract_lef.py views_gds.py) \
	$(ENGINE_HOME)/scripts/pin_order.py
VIEW_MODELS := $(foreach corner,slow typical fast,$(VIEWS)/atomic_engine_func_$(corner).lib)
VIEW_RUN = $(ORFS) run RESULTS_DIR=$(abspath $(VIEWS_RESULTS)) LOG_DIR=$(VIEWS)/logs VIEWS=$(VIEWS) NUM_CORES=$(VIEW_THREADS) \
	TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'

# Name the results folder of the views, so that another one rebuilds them
$(VIEWS)/source: flow-digests
	@mkdir -p $(@D)
	@echo $(abspath $(VIEWS_RESULTS)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Views: from $(abspath $(VIEWS_RESULTS))"; fi

# Models of func at each corner, with the constraints of func from the slow
# session. The shift session writes its constraints and no model.
$(VIEWS)/atomic_engine_func_%.lib: $(VIEWS_SOURCE) $(VIEW_TIMING_SCRIPTS)
	@mkdir -p $(VIEWS)/reports
	$(VIEW_RUN) RUN_SCRIPT=$(ENGINE_HOME)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_func_$* VIEW_MODE=func CORNERS=$*

$(VIEWS)/atomic_engine_shift.sdc: $(VIEWS_SOURCE) $(VIEW_TIMING_SCRIPTS)
	@mkdir -p $(VIEWS)/reports
	$(VIEW_RUN) RUN_SCRIPT=$(ENGINE_HOME)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_shift_slow VIEW_MODE=shift CORNERS=slow

# Abstract, netlists, GDS, SPEF, pin order and scan chains. The GDS is the
# one that sign-off reads, with its fill. ASAP7 has one set of extraction
# rules, so one SPEF serves every corner.
$(VIEWS)/layout.done: $(VIEWS_SOURCE) $(VIEW_LAYOUT_SCRIPTS)
	@mkdir -p $(VIEWS)/reports
	$(VIEW_RUN) RUN_SCRIPT=$(ENGINE_HOME)/flow/views_layout.tcl RUN_LOG_NAME_STEM=7_views_layout CORNERS=slow
	$(FLOW_PYTHON) $(ENGINE_HOME)/flow/abstract_lef.py $(VIEWS)/abstract.lef $(VIEWS)/abstract_shapes.txt \
		$(VIEWS_RESULTS)/power_sources.toml $(VIEWS)/atomic_engine.lef
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS)/atomic_engine.gds
	cp $(VIEWS_RESULTS)/6_final.spef $(VIEWS)/atomic_engine.spef
	cp $(VIEWS_RESULTS)/scan_chains.csv $(VIEWS)/atomic_engine_scan_chains.csv
	$(FLOW_PYTHON) $(ENGINE_HOME)/scripts/pin_order.py $(VIEWS_RESULTS) --source "$(abspath $(VIEWS_RESULTS))" \
		--output $(VIEWS)/atomic_engine_pins.csv
	klayout -b -r $(ENGINE_HOME)/flow/views_gds.py -rd gds=$(VIEWS)/atomic_engine.gds \
		-rd keepout="$$(sed -n 's/^keepout //p' $(VIEWS)/abstract_shapes.txt)"
	touch $@

# Read every view back: the netlist with the constraints and parasitics of the
# views, the abstract and the three models into a fresh database, where the slow
# model must give the netlist's clock-to-output times, and the netlist with
# supply pins with the constraints of shift
$(VIEWS)/views.done: $(VIEW_MODELS) $(VIEWS)/atomic_engine_shift.sdc $(VIEWS)/layout.done $(ENGINE_HOME)/flow/views_check.tcl
	$(VIEW_RUN) RUN_SCRIPT=$(ENGINE_HOME)/flow/views_check.tcl RUN_LOG_NAME_STEM=7_views_check_netlist VIEW_CHECK=netlist CORNERS=slow
	$(VIEW_RUN) RUN_SCRIPT=$(ENGINE_HOME)/flow/views_check.tcl RUN_LOG_NAME_STEM=7_views_check_abstract VIEW_CHECK=abstract
	$(VIEW_RUN) RUN_SCRIPT=$(ENGINE_HOME)/flow/views_check.tcl RUN_LOG_NAME_STEM=7_views_check_power_netlist \
		VIEW_CHECK=power_netlist CORNERS=slow
	@echo "Views: written and read back in $(VIEWS) from $(abspath $(VIEWS_RESULTS))"
	touch $@

# The committed pin order (doc/pin_order.csv), from the final database of the
# views' results folder, for example
# make pin-order PIN_ORDER_SOURCE="the final route of COMMIT"
.PHONY: pin-order
pin-order:
	@test -n "$(PIN_ORDER_SOURCE)" || { echo "Pin order: give the run and commit as PIN_ORDER_SOURCE"; exit 1; }
	cd $(ENGINE_HOME) && $(FLOW_PYTHON) scripts/pin_order.py $(VIEWS_RESULTS) --source "$(PIN_ORDER_SOURCE)"

# Clock-tree trial on the placed database, without repair, with the options of
# the settings or others, for example
# make cts-trial TRIAL=lvt TRIAL_CTS_ARGS='-sink_clustering_enable -root_buf BUFx12_ASAP7_75t_L'
# Give a trial beside a running stage fewer threads by TRIAL_THREADS. NUM_CORES
# on make's own command line would change every stage's digest.
TRIAL ?= trial
TRIAL_CTS_ARGS ?=
TRIAL_THREADS ?= 8
cts-trial: place
	TRIAL_OUT=$(FLOW_BUILD)/trials/$(TRIAL) TRIAL_CTS_ARGS='$(TRIAL_CTS_ARGS)' \
		$(ORFS) run RUN_SCRIPT=$(ENGINE_HOME)/flow/cts_trial.tcl RUN_LOG_NAME_STEM=4_trial_$(TRIAL) NUM_CORES=$(TRIAL_THREADS)
	cd $(ENGINE_HOME) && $(FLOW_PYTHON) scripts/clock_arrivals.py $(FLOW_BUILD)/trials/$(TRIAL)/arrivals.txt

# Every violating endpoint of the legal placement, with ideal clocks
place-endpoints: place
	$(ORFS) run RUN_SCRIPT=$(ENGINE_HOME)/flow/report_place_endpoints.tcl RUN_LOG_NAME_STEM=3_endpoints NUM_CORES=$(REPORT_THREADS)
	cd $(ENGINE_HOME) && $(FLOW_PYTHON) scripts/endpoint_groups.py $(FLOW_REPORTS)/3_place_endpoints.rpt

# Every violating endpoint after the clock tree and after global route
endpoint-report: global-route
	$(ORFS) run RUN_SCRIPT=$(ENGINE_HOME)/flow/report_endpoints.tcl REPORT_STAGE=4_cts RUN_LOG_NAME_STEM=4_endpoints
	$(ORFS) run RUN_SCRIPT=$(ENGINE_HOME)/flow/report_endpoints.tcl REPORT_STAGE=5_1_grt RUN_LOG_NAME_STEM=5_1_endpoints

# Figures of a stage's database in each mode, for the run records, for example
# make mode-report REPORT_STAGE=4_cts REPORT_THREADS=2 beside a running stage
REPORT_STAGE ?= 5_1_grt
REPORT_THREADS ?= 8
.PHONY: mode-report
mode-report:
	$(ORFS) run RUN_SCRIPT=$(ENGINE_HOME)/flow/report_modes.tcl REPORT_STAGE=$(REPORT_STAGE) SIGNOFF_MODE=func \
		NUM_CORES=$(REPORT_THREADS) RUN_LOG_NAME_STEM=$(REPORT_STAGE)_report_func
	$(ORFS) run RUN_SCRIPT=$(ENGINE_HOME)/flow/report_modes.tcl REPORT_STAGE=$(REPORT_STAGE) SIGNOFF_MODE=shift \
		NUM_CORES=$(REPORT_THREADS) RUN_LOG_NAME_STEM=$(REPORT_STAGE)_report_shift
	cd $(ENGINE_HOME) && $(FLOW_PYTHON) scripts/clock_arrivals.py $(FLOW_REPORTS)/$(REPORT_STAGE)_arrivals.txt

# Timing after global placement (with scan) and after detailed placement
place-report: place
	$(ORFS) run RUN_SCRIPT=$(ENGINE_HOME)/flow/report_place.tcl REPORT_STAGE=3_3_place_gp
	$(ORFS) run RUN_SCRIPT=$(ENGINE_HOME)/flow/report_place.tcl REPORT_STAGE=3_5_place_dp

check-floorplan: global-place
	cd $(ENGINE_HOME) && python3 scripts/check_floorplan.py $(FLOW_RESULTS) 3_3_place_gp.odb

# The same checks on the legal placement, with the keep-out's cells
check-floorplan-placed: place
	cd $(ENGINE_HOME) && python3 scripts/check_floorplan.py $(FLOW_RESULTS) 3_place.odb

layout-picture: place
	cd $(ENGINE_HOME) && $(PICTURE_PYTHON) scripts/layout_picture.py $(FLOW_RESULTS)/3_place.odb $(FLOW_BUILD)/layout.png

# Routed layout, drawn by OpenROAD without a window
routed-picture: final
	$(ORFS) run RUN_SCRIPT=$(ENGINE_HOME)/flow/routed_picture.tcl RUN_LOG_NAME_STEM=6_routed_picture

# Macros and supplies after global placement
check-placed: global-place
	$(ORFS) run RUN_SCRIPT=$(ENGINE_HOME)/flow/check_placed.tcl
