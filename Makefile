# Agusan-EVB build. Tool invocations live in tools/; see tools/README.rst.

SHELL := /bin/bash
.DEFAULT_GOAL := all

BUILD := build
SIGNOFF := signoff
LEVELS := evb_part evb_top

include tools/tools.mk
include tools/pnr.mk
include tools/trace.mk
include flow/flow.mk
include flow/handoff.mk
include flow/size.mk
include model/model.mk
include signoff/checks/checks.mk
include signoff/checks/flat.mk
include signoff/checks/power.mk

$(BUILD):
	mkdir -p $(BUILD)

# function checks on the RTL: lock, design description, testbench, coverage, mutants
# The partition's mutant check is left out of this target, which CI runs.
# Its figure turns on sign-off's proof that mutant 17 changes no output:
# that proof ended equivalent in 10.6 to 14.7 s on one core in runs r25 to
# r27 and r30, was cut off beside other work, and in run r29 stopped after
# 0.43 s at 8 timeframes on the same inputs, which leaves the partition at
# 25 of 30, under the bar. make signoff and the release runs keep the check
# on one core; make bench-part-mutants runs it alone.
BENCH_JOBS ?= 4
PART_MUTANT_JOBS ?= 1
.PHONY: bench bench-part-mutants
bench: | $(BUILD)
	$(SIGNOFF) lock
	$(SIGNOFF) run signoff/evb_top.toml --only lock,design,bench,coverage,mutants -j $(BENCH_JOBS)
	$(SIGNOFF) run signoff/evb_part.toml --only lock,design,bench,coverage -j $(BENCH_JOBS)

bench-part-mutants: | $(BUILD)
	$(SIGNOFF) run signoff/evb_part.toml --only mutants -j $(PART_MUTANT_JOBS) --out $(BUILD)/signoff/evb_part_mutants

# constraints and taps before routing, on each level's placed DEF; the top
# takes the placed partition's views
.PHONY: early-part early-top
early-part: place-part
	$(SIGNOFF) run signoff/evb_part.toml --early $(BUILD)/evb_part/place/evb_part.def

PLACED_PART_VIEWS := -D part_lef=$(BUILD)/evb_part/place/evb_part.lef \
  $(foreach corner,slow typ fast,-D part_$(corner)=$(BUILD)/evb_part/place/evb_part_$(corner).lib)

early-top: place-top
	$(SIGNOFF) run signoff/evb_top.toml --early $(BUILD)/evb_top/place/evb_top.def $(PLACED_PART_VIEWS)

# the placed partition, scan stitched, against its RTL
.PHONY: equiv-placed
equiv-placed: place-part
	$(MAKE) equiv-part EQ_NETLIST=$(BUILD)/evb_part/place/evb_part.v EQ_SCAN=1

# every level from RTL to GDS, the sign-off command at each level, then the
# project's own checks on the final netlists and layouts, each run even when
# another fails
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run.
# The partition's run holds the mutant check, whose proof of mutant 17 ended
# within its CPU limit on one core and was cut off on two and four (run r25),
# so it runs on one core whatever SIGNOFF_FLAGS gives.
SIGNOFF_FLAGS ?=
PART_SIGNOFF_JOBS ?= 1
.PHONY: signoff
signoff: | $(BUILD)
	$(MAKE) layout-part layout-top
	$(MAKE) layout-rebuild-check
	$(SIGNOFF) run signoff/evb_part.toml $(SIGNOFF_FLAGS) -j $(PART_SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/evb_top.toml $(SIGNOFF_FLAGS)
	$(MAKE) -k spare-report check-scan check-reset-x check-flat floorplan-check check-utilization \
	  check-idle-power check-ir size-report gate-timing equiv-base-part equiv-base-top \
	  SCAN_PART_NETLIST=$(BUILD)/evb_part/final/evb_part.v SCAN_TOP_NETLIST=$(BUILD)/evb_top/final/evb_top.v \
	  SPARE_LIST_evb_part=$(BUILD)/checks/spares/evb_part.tsv SPARE_LIST_evb_top=$(BUILD)/checks/spares/evb_top.tsv

# what CI runs on every landing
.PHONY: ci
ci: bench place-part equiv-placed early-part early-top floorplan-check

.PHONY: all
all: layout-part layout-top handoff

.PHONY: clean
clean:
	rm -rf $(BUILD)/evb_part $(BUILD)/evb_top $(BUILD)/signoff
