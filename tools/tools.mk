# Synthesis and equivalence recipes, included by the top Makefile

GATESYN ?= gatesyn
TOOL_THREADS ?= 4
TOOL_CORES ?= 0-$(shell expr $(TOOL_THREADS) - 1)
BUILD ?= build
EQ_WALL_S ?= 1800
PDK_ROOT ?= /opt/pdk
export PDK_ROOT

# RTL file lists from the design files, else every file in rtl/ with the package first
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json 2>/dev/null)
rtl_files = rtl/evb_pkg.sv $(filter-out rtl/evb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
PART_RTL = $(or $(call design_files,evb_part),$(rtl_files))
TOP_RTL = $(or $(call design_files,evb_top),$(rtl_files))

# synthesis
PART_SYNTH = $(BUILD)/evb_part/synth
TOP_SYNTH = $(BUILD)/evb_top/synth

.PHONY: synth-part synth-top eqcheck-part eqcheck-top

synth-part: $(PART_SYNTH)/evb_part.v
synth-top: $(TOP_SYNTH)/evb_top.v

$(PART_SYNTH)/evb_part.v: tools/synth.tcl constraints/evb_part_func.sdc constraints/evb_part_ports.sdc $(PART_RTL) $(wildcard designs/evb_part.json)
	rm -rf $(@D)
	mkdir -p $(@D)
	SYNTH_TOP=evb_part SYNTH_SDC=constraints/evb_part_func.sdc SYNTH_OUT=$(@D) SYNTH_BLACKBOX= SYNTH_THREADS=$(TOOL_THREADS) \
	  $(GATESYN) --run-record $(@D)/run.json tools/synth.tcl $(PART_RTL) > $(@D)/synth.log 2>&1 \
	  || { tail -40 $(@D)/synth.log; exit 1; }
	grep -E '^Note: \[(FLOW-040|PROOF-001)\]' $(@D)/synth.log

$(TOP_SYNTH)/evb_top.v: tools/synth.tcl constraints/evb_top_func.sdc constraints/evb_top_ports.sdc $(TOP_RTL) $(wildcard designs/evb_top.json)
	rm -rf $(@D)
	mkdir -p $(@D)
	SYNTH_TOP=evb_top SYNTH_SDC=constraints/evb_top_func.sdc SYNTH_OUT=$(@D) SYNTH_BLACKBOX=evb_part SYNTH_THREADS=$(TOOL_THREADS) \
	  $(GATESYN) --run-record $(@D)/run.json tools/synth.tcl $(TOP_RTL) > $(@D)/synth.log 2>&1 \
	  || { tail -40 $(@D)/synth.log; exit 1; }
	grep -E '^Note: \[(FLOW-040|PROOF-001)\]' $(@D)/synth.log

# equivalence
# EQ_NETLIST may name a later netlist of the partition. EQ_SCAN=1 says that its scan chains are
# stitched, so the check holds scan_en at 0 and leaves the scan outputs out.
EQ_NETLIST ?= $(PART_SYNTH)/evb_part.v
EQ_SCAN ?= 0

eqcheck-part: $(EQ_NETLIST) $(PART_SYNTH)/evb_part.v
	tclsh tools/eqcheck.tcl -top evb_part -netlist $(EQ_NETLIST) -hints $(PART_SYNTH)/hints \
	  -work $(BUILD)/eqcheck/evb_part -scan $(EQ_SCAN) -threads $(TOOL_THREADS) -cores $(TOOL_CORES) -wall $(EQ_WALL_S) -- $(PART_RTL)

eqcheck-top: $(TOP_SYNTH)/evb_top.v
	tclsh tools/eqcheck.tcl -top evb_top -netlist $(TOP_SYNTH)/evb_top.v -hints $(TOP_SYNTH)/hints \
	  -blackbox evb_part -work $(BUILD)/eqcheck/evb_top -scan 0 -threads $(TOOL_THREADS) -cores $(TOOL_CORES) -wall $(EQ_WALL_S) -- $(TOP_RTL)

# The synthesized netlist of this RTL against the RTL of an earlier release, so
# that a release that must keep its function proves it. The earlier RTL comes
# out of git at BASE_COMMIT with its own file lists. Fine clock gates open in
# scan shift and at the edge that releases the reset, where the earlier
# registers held, so the check holds scan_en at 0 and lets that edge see the
# reset (-race hold).
BASE_COMMIT ?= 4801313
BASE_RTL = $(BUILD)/base_rtl/$(BASE_COMMIT)
base_files = $(addprefix $(BASE_RTL)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(BASE_RTL)/designs/$(1).json 2>/dev/null))

$(BASE_RTL)/designs/%.json:
	rm -rf $(BASE_RTL)
	mkdir -p $(BASE_RTL)
	git archive $(BASE_COMMIT) rtl designs | tar -x -C $(BASE_RTL)

.PHONY: eqcheck-base-part eqcheck-base-top
eqcheck-base-part: $(PART_SYNTH)/evb_part.v $(BASE_RTL)/designs/evb_part.json
	tclsh tools/eqcheck.tcl -top evb_part -netlist $(PART_SYNTH)/evb_part.v -hints $(PART_SYNTH)/hints \
	  -work $(BUILD)/eqcheck/evb_part_base -scan 1 -race hold -threads $(TOOL_THREADS) -cores $(TOOL_CORES) -wall $(EQ_WALL_S) \
	  -- $(call base_files,evb_part)

eqcheck-base-top: $(TOP_SYNTH)/evb_top.v $(BASE_RTL)/designs/evb_top.json
	tclsh tools/eqcheck.tcl -top evb_top -netlist $(TOP_SYNTH)/evb_top.v -hints $(TOP_SYNTH)/hints \
	  -blackbox evb_part -work $(BUILD)/eqcheck/evb_top_base -scan 1 -race hold -threads $(TOOL_THREADS) -cores $(TOOL_CORES) -wall $(EQ_WALL_S) \
	  -- $(call base_files,evb_top)

# A sign-off mutant of the partition, written out as an RTL edit
# (verif/mutant_edits.tsv), against the synthesized netlist of the RTL as it
# is: the own check that stands in where sign-off's proof that a mutant
# changes no output ends undecided. As for the earlier release, scan_en is
# held at 0 and the reset edge settles (-race hold). Mutant 22 changes an
# output, and eqcheck-mutant-part-bad passes only on its NOT-EQUIVALENT.
MUTANT ?= 17
MUTANT_RTL = $(BUILD)/mutant_rtl/$(MUTANT)

.PHONY: eqcheck-mutant-part eqcheck-mutant-part-bad
eqcheck-mutant-part: $(PART_SYNTH)/evb_part.v verif/mutant_rtl.py verif/mutant_edits.tsv
	python3 verif/mutant_rtl.py --mutant $(MUTANT) --design designs/evb_part.json --out $(MUTANT_RTL)
	tclsh tools/eqcheck.tcl -top evb_part -netlist $(PART_SYNTH)/evb_part.v -hints $(PART_SYNTH)/hints \
	  -work $(BUILD)/eqcheck/evb_part_mutant_$(MUTANT) -scan 1 -race hold -threads $(TOOL_THREADS) -cores $(TOOL_CORES) \
	  -wall $(EQ_WALL_S) -- $$(cat $(MUTANT_RTL)/files.txt)

eqcheck-mutant-part-bad: $(PART_SYNTH)/evb_part.v
	@mkdir -p $(BUILD)/eqcheck
	@$(MAKE) --no-print-directory eqcheck-mutant-part MUTANT=22 > $(BUILD)/eqcheck/mutant_22.log 2>&1; \
	status=$$?; grep -E 'Verdict:' $(BUILD)/eqcheck/mutant_22.log | sed 's/^.*Verdict:/Verdict:/' | cut -c1-60; \
	if [ $$status != 0 ] && grep -q 'Verdict: NOT-EQUIVALENT' $(BUILD)/eqcheck/mutant_22.log; then \
	  echo "PASS the proof fails on mutant 22, which changes an output"; \
	else \
	  echo "FAIL the proof did not find mutant 22 changing an output (exit $$status)"; exit 1; \
	fi

# tool-neutral name used by the top Makefile and CI
.PHONY: equiv-part equiv-base-part equiv-base-top equiv-mutant-part equiv-mutant-part-bad
equiv-part: eqcheck-part
equiv-base-part: eqcheck-base-part
equiv-base-top: eqcheck-base-top
equiv-mutant-part: eqcheck-mutant-part
equiv-mutant-part-bad: eqcheck-mutant-part-bad
