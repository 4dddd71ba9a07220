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
# Four cores: the partition's mutant check holds a proof (mutant 17) that
# needs 11 to 15 s of its 20 s CPU limit, and more runs beside it stretch that.
BENCH_JOBS ?= 4
.PHONY: bench
bench: | $(BUILD)
	$(SIGNOFF) lock
	$(SIGNOFF) run signoff/evb_top.toml --only lock,design,bench,coverage,mutants -j $(BENCH_JOBS)
	$(SIGNOFF) run signoff/evb_part.toml --only lock,design,bench,coverage,mutants -j $(BENCH_JOBS)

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
# project's own checks on the final netlists and layouts
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run.
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff: | $(BUILD)
	$(MAKE) layout-part layout-top
	$(SIGNOFF) run signoff/evb_part.toml $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/evb_top.toml $(SIGNOFF_FLAGS)
	$(MAKE) check-scan SCAN_PART_NETLIST=$(BUILD)/evb_part/final/evb_part.v SCAN_TOP_NETLIST=$(BUILD)/evb_top/final/evb_top.v
	$(MAKE) check-reset-x check-flat floorplan-check check-utilization
	$(MAKE) check-idle-power check-ir size-report gate-timing
	$(MAKE) equiv-base-part equiv-base-top

# what CI runs on every landing
.PHONY: ci
ci: bench place-part equiv-placed early-part early-top floorplan-check

.PHONY: all
all: layout-part layout-top handoff

.PHONY: clean
clean:
	rm -rf $(BUILD)/evb_part $(BUILD)/evb_top $(BUILD)/signoff
