# Scan shift through every chain, and control outputs after reset in four states

ifndef sim_four_state
include tools/sim.mk
endif

CHECKS_DIR := build/checks
PDK_ROOT ?= /opt/pdk
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODEL := $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
SRAM_MODELS := $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SRAM_MODEL)

.PHONY: check-scan check-reset-x

# scan shift
# The placed netlists are the first with stitched chains. Point these at the
# routed netlists once they exist, and the spare lists at spare-report's.
SCAN_PART_NETLIST ?= build/evb_part/place/evb_part.v
SCAN_TOP_NETLIST ?= build/evb_top/place/evb_top.v
SPARE_LIST_evb_part ?= build/evb_part/place/spares.tsv
SPARE_LIST_evb_top ?= build/evb_top/place/spares.tsv

# $(1) run folder, $(2) top module, $(3) netlists
define scan_shift
run=$(CHECKS_DIR)/$(1); rm -rf $$run; mkdir -p $$run; start=$$(date +%s); \
echo "scan shift of $(2): $(3)"; \
if ls $(3) > /dev/null; then \
  python3 signoff/checks/scan_chains.py --top $(2) $(addprefix --netlist ,$(3)) \
    $(addprefix --cells ,$(CELL_MODELS) $(SRAM_MODEL)) --setup $$run/scan_setup.sv \
    $(foreach level,$(LEVELS),--spares $(level)=$(SPARE_LIST_$(level))) \
    > $$run/chains.txt 2>&1 || status=1; \
  cat $$run/chains.txt; \
  printf '%s\n' $$run/scan_setup.sv $(3) $(CELL_MODELS) $(SRAM_MODELS) \
    signoff/checks/scan_shift_tb.sv > $$run/files.f; \
  $(call sim_four_state,$$run/files.f,scan_shift_tb,$$run/sim.log); code=$$?; \
  grep -E '^(chain [0-9]+:|scan shift:)' $$run/sim.log \
    || { tail -5 $$run/sim.log; echo "FAIL no result in $$run/sim.log, exit code $$code"; }; \
  grep -q '^scan shift: [0-9]* passed, 0 failed$$' $$run/sim.log && [ $$code = 0 ] || status=1; \
else \
  echo "FAIL netlist missing"; status=1; \
fi; \
echo "scan shift of $(2) took $$(( $$(date +%s) - start )) s";
endef

check-scan:
	@status=0; \
	$(call scan_shift,scan_evb_part,evb_part,$(SCAN_PART_NETLIST)) \
	$(call scan_shift,scan_evb_top,evb_top,$(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST)) \
	exit $$status

# reset in four states
# RTL in the order of the design description, or else the package, the
# wrappers, the partition and the top.
rtl_wrappers := rtl/evb_clock_gate.sv rtl/evb_reset_sync.sv rtl/evb_sram_2p.sv
rtl_partition := rtl/evb_link_rx.sv rtl/evb_queue_wr.sv rtl/evb_queue_mem.sv rtl/evb_refill.sv \
  rtl/evb_head_buf.sv rtl/evb_merge_node.sv rtl/evb_part_regs.sv rtl/evb_part.sv
rtl_top := $(filter-out rtl/evb_pkg.sv $(rtl_wrappers) $(rtl_partition) rtl/evb_top.sv, \
  $(sort $(wildcard rtl/*.sv))) rtl/evb_top.sv
design_file_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)

RESET_X_RTL ?= $(or $(call design_file_list,designs/evb_top.json), \
  rtl/evb_pkg.sv $(rtl_wrappers) $(rtl_partition) $(rtl_top))
RESET_X_PART_NETLIST ?= build/evb_part/synth/evb_part.v

# $(1) run folder, $(2) design files
define reset_x
run=$(CHECKS_DIR)/$(1); rm -rf $$run; mkdir -p $$run; start=$$(date +%s); \
echo "reset in four states, $(1)"; \
if ls $(2) > /dev/null; then \
  printf '%s\n' $(2) $(CELL_MODELS) $(SRAM_MODELS) signoff/checks/reset_x_tb.sv > $$run/files.f; \
  $(call sim_four_state,$$run/files.f,reset_x_tb,$$run/sim.log); code=$$?; \
  grep -E '^(reset|idle) cycle|: (pass|FAIL),|^reset x:' $$run/sim.log \
    || { tail -5 $$run/sim.log; echo "FAIL no result in $$run/sim.log, exit code $$code"; }; \
  grep -q '^reset x: [0-9]* passed, 0 failed$$' $$run/sim.log && [ $$code = 0 ] || status=1; \
else \
  echo "FAIL design files missing"; status=1; \
fi; \
echo "reset in four states, $(1), took $$(( $$(date +%s) - start )) s";
endef

# The second run puts the synthesized partition into the top's RTL. An empty
# RESET_X_PART_NETLIST leaves it out, and says so.
check-reset-x:
	@status=0; \
	$(call reset_x,reset_x_rtl,$(RESET_X_RTL)) \
	$(if $(RESET_X_PART_NETLIST), \
	  $(call reset_x,reset_x_part_netlist,$(filter-out %/evb_part.sv,$(RESET_X_RTL)) $(RESET_X_PART_NETLIST)), \
	  echo "reset in four states, reset_x_part_netlist: not run, no netlist named";) \
	exit $$status

# spares
# Each level's spares against the placement's record, on the final DEF.
# spare-report-bad runs the report on a copy of the partition's DEF with one
# cluster deleted and one spare wired in, and passes only if the report fails.
SPARE_BOUND := 150
SPARE_KINDS := sg13g2_inv_2 sg13g2_buf_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 \
  sg13g2_o21ai_1 sg13g2_xnor2_1 sg13g2_mux2_1 sg13g2_sdfrbpq_1 sg13g2_dlygate4sd3_1 sg13g2_antennanp
SPARE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SPARE_DIR := $(CHECKS_DIR)/spares

# $(1) level, $(2) DEF, $(3) list to write, $(4) log
define spare_report
python3 signoff/checks/spare_report.py --level $(1) --record build/$(1)/place/spares.tsv \
  --def $(2) $(addprefix --lef ,$(SPARE_LEFS)) --netlist build/$(1)/synth/$(1).v \
  --bound $(SPARE_BOUND) --kinds "$(SPARE_KINDS)" --list $(3) > $(4) 2>&1; code=$$?; \
grep -E '^(spares of|spare area|largest|synthesized|PASS|FAIL)' $(4) \
  || { tail -5 $(4); echo "FAIL no result in $(4)"; code=1; };
endef

.PHONY: spare-report spare-report-bad
spare-report:
	@mkdir -p $(SPARE_DIR); status=0; \
	for level in $(LEVELS); do \
	  $(call spare_report,$$level,build/$$level/final/$$level.def,$(SPARE_DIR)/$$level.tsv,$(SPARE_DIR)/$$level.log) \
	  [ $$code = 0 ] || status=1; \
	done; \
	exit $$status

spare-report-bad:
	@mkdir -p $(SPARE_DIR)/bad; \
	python3 signoff/checks/spare_damage.py --def build/evb_part/final/evb_part.def \
	  --record build/evb_part/place/spares.tsv --out $(SPARE_DIR)/bad/evb_part.def; \
	$(call spare_report,evb_part,$(SPARE_DIR)/bad/evb_part.def,$(SPARE_DIR)/bad/evb_part.tsv,$(SPARE_DIR)/bad/evb_part.log) \
	if [ $$code = 1 ]; then echo "PASS the damaged layout fails the spare report"; \
	else echo "FAIL the damaged layout gave exit code $$code"; exit 1; fi

# Both scan checks on the placed partition with one spare flop left out of
# the spare list: each must fail.
.PHONY: scan-spares-bad
scan-spares-bad:
	@mkdir -p $(SPARE_DIR)/bad; status=0; \
	awk '!done && /sg13g2_sdfrbpq/ {done = 1; print "left out: " $$1 > "/dev/stderr"; next} 1' \
	  build/evb_part/place/spares.tsv > $(SPARE_DIR)/bad/spares_short.tsv; \
	LEVEL=evb_part DEF=build/evb_part/place/evb_part.def SPARES=$(SPARE_DIR)/bad/spares_short.tsv \
	  $(DEF_TOOL) flow/check_floorplan.tcl > $(SPARE_DIR)/bad/floorplan_check.log 2>&1 && status=1; \
	grep -E '^FAIL|passed, .* failed' $(SPARE_DIR)/bad/floorplan_check.log; \
	python3 signoff/checks/scan_chains.py --top evb_part --netlist build/evb_part/place/evb_part.v \
	  $(addprefix --cells ,$(CELL_MODELS) $(SRAM_MODEL)) --setup $(SPARE_DIR)/bad/scan_setup.sv \
	  --spares evb_part=$(SPARE_DIR)/bad/spares_short.tsv > $(SPARE_DIR)/bad/scan_chains.txt 2>&1 && status=1; \
	grep -E '^FAIL' $(SPARE_DIR)/bad/scan_chains.txt; \
	if [ $$status = 0 ]; then echo "PASS both scan checks fail on the short spare list"; \
	else echo "FAIL a scan check passed on the short spare list"; exit 1; fi
