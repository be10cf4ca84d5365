# Far atomic engine build

SIGNOFF_CONFIG := signoff/atomic_engine.toml
CORES ?= 8

.PHONY: all ci bench mutants early model full-load-draws full-load-draws-wide full-load-draws-held-out first-response-draws own-checks own-checks-cases clean signoff signoff-scripts

all: ci

# lock, design rules and the testbench on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j $(CORES)

# the same with mutants and coverage
mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/mutants -j $(CORES)

# Murphi models, outside CI
model:
	bash model/run.sh

# 100 full-load draws with the table at 24 and at 40 lines, outside CI (8 minutes)
full-load-draws:
	bash tests/full_load_draws.sh

# 1,000 further draws, from which no rule of the design was chosen, outside CI (20 minutes on 10 threads)
full-load-draws-wide:
	DRAWS=1000 FIRST_SEED=1001 JOBS=5 DRAWS_BUILD=build/full_load_draws_wide bash tests/full_load_draws.sh

# 600 draws of seeds 100,001 to 100,600, kept from every choice of a rule or
# bound of the design, each of which must complete at least 0.83 operations a
# cycle (outside CI, about 11 minutes on 10 threads)
full-load-draws-held-out:
	DRAWS=600 FIRST_SEED=100001 JOBS=5 RATE_MIN=0.83 DRAWS_BUILD=build/full_load_draws_held_out bash tests/full_load_draws.sh

# seven draws of each first-response case with the table at 24 and at 40 lines, outside CI (17 minutes on 3 threads)
first-response-draws:
	JOBS=3 bash tests/first_response_draws.sh

-include flow/flow.mk

# the project's own checks of the targets that signoff does not measure
OWN_CHECKS_RESULTS ?= build/flow/results/asap7/atomic_engine/base

own-checks:
	bash scripts/run_own_checks.sh $(OWN_CHECKS_RESULTS)

# each own check on its bad input in tests/cases, which it must fail
own-checks-cases:
	bash tests/own_checks_cases.sh

clean:
	rm -rf build/flow build/signoff build/views

# what CI runs: sign-off of the RTL and bench, the flow through global
# placement, and the gate checks and early sign-off run on its database
GLOBAL_PLACED_DB := build/flow/results/asap7/atomic_engine/base/3_3_place_gp.odb

ci: mutants global-place check-placed check-floorplan early

early: global-place
	signoff run $(SIGNOFF_CONFIG) --early $(GLOBAL_PLACED_DB) --out build/signoff/early -j $(CORES)

# Everything to GDS and the hand-off views, every sign-off check in both modes,
# and the project's own checks. It takes hours, so it runs outside CI. Both
# parts run even when the first fails, and either failure fails the target.
signoff: views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/full -j $(CORES) || status=1; \
	$(MAKE) --no-print-directory signoff-scripts || status=1; \
	exit $$status

# the project's own checks beside the sign-off command
signoff-scripts:
	@if [ ! -f scripts/run_own_checks.sh ]; then echo "signoff-scripts: scripts/run_own_checks.sh is missing"; exit 1; fi
	@status=0; \
	SIGNOFF_OUT=build/signoff/full $(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory check-floorplan-placed || status=1; \
	exit $$status
