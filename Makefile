# Far atomic engine build

SIGNOFF_CONFIG := signoff/atomic_engine.toml
CORES ?= 8

.PHONY: all ci lock bench mutants early model signoff clean

all: ci

# lock, design rules and the testbench on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j $(CORES)

# the same with mutants and coverage
mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants -j $(CORES)

# Murphi models, outside CI
model:
	bash model/run.sh

-include flow/flow.mk

clean:
	rm -rf build/flow build/signoff
