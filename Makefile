# Delphinus-BSI: RTL checks, flow and sign-off

SHELL := /bin/bash
THREADS ?= 8
SIGNOFF ?= signoff

include flow/flow.mk
include tb/latency.mk
include scripts/four_state/four_state.mk
include scripts/checks.mk
include flow/handoff.mk

.PHONY: ci model-test function early floorplan-check signoff-partition signoff-top signoff clean

# Everything that CI runs, in order
ci: model-test function spine-latency four-state ci-flow early floorplan-check

model-test:
	python3 -m pytest -q -p no:cacheprovider model

function:
	$(SIGNOFF) run signoff/bsi_top.toml --only lock,design,bench,mutants,coverage --out build/ci/bsi_top.function
	$(SIGNOFF) run signoff/bsi_partition.toml --only lock,design,bench --out build/ci/bsi_partition.function

ci-flow: bsi_partition-place bsi_top-synth

early:
	$(SIGNOFF) run signoff/bsi_partition.toml --early $(PARTITION)/4_place.odb --out build/ci/bsi_partition.early
	$(SIGNOFF) run signoff/bsi_top.toml --early $(TOP)/1_synth.v --out build/ci/bsi_top.early

floorplan-check: check-floorplan

# Full sign-off of both levels, partition first
signoff-partition: bsi_partition-gds bsi_partition-views
	$(SIGNOFF) run signoff/bsi_partition.toml -j $(THREADS) --out build/signoff/bsi_partition

signoff-top: bsi_top-gds signoff-partition handoff
	$(SIGNOFF) run signoff/bsi_top.toml -j $(THREADS) --out build/signoff/bsi_top

# The own checks and the shift simulation all run, and any failure fails the target
signoff: signoff-partition signoff-top
	$(MAKE) -k own-checks scan-shift

clean:
	rm -rf build/*
