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
# spare-report-bad runs the report on two damaged copies of the partition's
# DEF and passes only if each fails for its own fault: one with a cluster
# deleted and a spare wired in, one with every cluster doubled.
SPARE_BOUND := 150
SPARE_SHARE := 1 3
SPARE_KINDS := sg13g2_inv_2 sg13g2_buf_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 \
  sg13g2_o21ai_1 sg13g2_xnor2_1 sg13g2_mux2_1 sg13g2_sdfrbpq_1 sg13g2_dlygate4sd3_1 sg13g2_antennanp
SPARE_STRIP_KINDS := sg13g2_inv_2 sg13g2_buf_2 sg13g2_nand2_1 sg13g2_nor2_1 \
  sg13g2_dlygate4sd3_1 sg13g2_antennanp
SPARE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SPARE_DIR := $(CHECKS_DIR)/spares

# $(1) level, $(2) DEF, $(3) list to write, $(4) log, $(5) record
define spare_report
python3 signoff/checks/spare_report.py --level $(1) --record $(or $(5),build/$(1)/place/spares.tsv) \
  --def $(2) $(addprefix --lef ,$(SPARE_LEFS)) --netlist build/$(1)/synth/$(1).v \
  --bound $(SPARE_BOUND) --share $(SPARE_SHARE) --kinds "$(SPARE_KINDS)" --strip-kinds "$(SPARE_STRIP_KINDS)" \
  --list $(3) > $(4) 2>&1; code=$$?; \
grep -E '^(spares of|spare area|largest|strip clusters|synthesized|PASS|FAIL)' $(4) \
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
	@mkdir -p $(SPARE_DIR)/bad; status=0; \
	python3 signoff/checks/spare_damage.py --def build/evb_part/final/evb_part.def \
	  --record build/evb_part/place/spares.tsv --out $(SPARE_DIR)/bad/evb_part.def; \
	$(call spare_report,evb_part,$(SPARE_DIR)/bad/evb_part.def,$(SPARE_DIR)/bad/evb_part.tsv,$(SPARE_DIR)/bad/evb_part.log) \
	if [ $$code = 1 ] && grep -q '^FAIL .* spares removed' $(SPARE_DIR)/bad/evb_part.log \
	  && grep -q '^FAIL .* wired into the design' $(SPARE_DIR)/bad/evb_part.log; then \
	  echo "PASS the layout with a cluster deleted and a spare wired in fails the spare report"; \
	else echo "FAIL the layout with a cluster deleted and a spare wired in gave exit code $$code"; status=1; fi; \
	python3 signoff/checks/spare_damage.py --def build/evb_part/final/evb_part.def \
	  --record build/evb_part/place/spares.tsv --out $(SPARE_DIR)/bad/evb_part_doubled.def \
	  --doubled $(SPARE_DIR)/bad/spares_doubled.tsv; \
	$(call spare_report,evb_part,$(SPARE_DIR)/bad/evb_part_doubled.def,$(SPARE_DIR)/bad/evb_part_doubled.tsv,$(SPARE_DIR)/bad/evb_part_doubled.log,$(SPARE_DIR)/bad/spares_doubled.tsv) \
	if [ $$code = 1 ] && [ "$$(grep -c '^FAIL' $(SPARE_DIR)/bad/evb_part_doubled.log)" = 1 ] \
	  && grep -q '^FAIL spare area .* outside' $(SPARE_DIR)/bad/evb_part_doubled.log; then \
	  echo "PASS the layout with every cluster doubled fails the spare report on its share alone"; \
	else echo "FAIL the layout with every cluster doubled gave exit code $$code"; status=1; fi; \
	exit $$status

# Both scan checks with a spare left out of the spare list, each must fail:
# the partition without one spare flop, the top without one strip spare.
.PHONY: scan-spares-bad

# $(1) level, $(2) awk pattern of the row left out, $(3) netlists, $(4) other spare lists
define scan_spares_bad
awk '!done && $(2) {done = 1; print "$(1): left out " $$1 > "/dev/stderr"; next} 1' \
  build/$(1)/place/spares.tsv > $(SPARE_DIR)/bad/$(1)_spares_short.tsv; \
LEVEL=$(1) DEF=build/$(1)/place/$(1).def SPARES=$(SPARE_DIR)/bad/$(1)_spares_short.tsv \
  $(DEF_TOOL) flow/check_floorplan.tcl > $(SPARE_DIR)/bad/$(1)_floorplan_check.log 2>&1 && status=1; \
grep -E '^FAIL|passed, .* failed' $(SPARE_DIR)/bad/$(1)_floorplan_check.log; \
grep -q '^FAIL scan/spares' $(SPARE_DIR)/bad/$(1)_floorplan_check.log || status=1; \
python3 signoff/checks/scan_chains.py --top $(1) $(addprefix --netlist ,$(3)) \
  $(addprefix --cells ,$(CELL_MODELS) $(SRAM_MODEL)) --setup $(SPARE_DIR)/bad/$(1)_scan_setup.sv \
  --spares $(1)=$(SPARE_DIR)/bad/$(1)_spares_short.tsv $(4) > $(SPARE_DIR)/bad/$(1)_scan_chains.txt 2>&1 && status=1; \
grep -E '^FAIL' $(SPARE_DIR)/bad/$(1)_scan_chains.txt || status=1;
endef

scan-spares-bad:
	@mkdir -p $(SPARE_DIR)/bad; status=0; \
	$(call scan_spares_bad,evb_part,/sg13g2_sdfrbpq/,build/evb_part/place/evb_part.v,) \
	$(call scan_spares_bad,evb_top,$$6 == "strip",build/evb_top/place/evb_top.v build/evb_part/place/evb_part.v, \
	  --spares evb_part=build/evb_part/place/spares.tsv) \
	if [ $$status = 0 ]; then echo "PASS both scan checks fail on each short spare list"; \
	else echo "FAIL a scan check passed on a short spare list"; exit 1; fi
