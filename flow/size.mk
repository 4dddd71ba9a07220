# Cell count and area by role of each level, from the synthesized, placed
# and routed netlists. It reads the layouts as they stand and builds none.

ifndef PNR
include tools/pnr.mk
endif

SIZE_LEVELS ?= evb_part evb_top

.PHONY: size-report

size-report: PNR_THREADS = 1
size-report:
	@status=0; \
	for level in $(SIZE_LEVELS); do \
	  missing=""; \
	  for file in build/$$level/synth/$$level.v build/$$level/place/$$level.v \
	    build/$$level/final/$$level.v build/$$level/final/$$level.odb; do \
	    [ -r $$file ] || missing="$$missing $$file"; \
	  done; \
	  if [ -n "$$missing" ]; then echo "FAIL $$level: missing$$missing"; status=1; continue; fi; \
	  rm -f build/$$level/final/cell_roles.rpt; \
	  LEVEL=$$level $(PNR) flow/common/cell_roles.tcl > build/$$level/final/cell_roles.log 2>&1 \
	    && [ -s build/$$level/final/cell_roles.rpt ] \
	    || { tail -5 build/$$level/final/cell_roles.log; echo "FAIL $$level: no cell roles"; status=1; continue; }; \
	  cat build/$$level/final/cell_roles.rpt; echo; \
	done; \
	[ $$status = 0 ] && echo "size-report: PASS" || echo "size-report: FAIL"; \
	exit $$status

# Clock-gating checks: the worst setup and hold at any gate enable of each
# level, in both modes at the three corners, on the flow's extraction.
GATE_CORNERS = slow_1p08V_125C:slow_1p08V_125C typ_1p20V_25C:typ_1p20V_25C fast_1p32V_m40C:fast_1p32V_m55C
GATE_STA ?= sta

.PHONY: gate-timing
gate-timing:
	@status=0; \
	printf '%-9s %-6s %-16s %6s %8s %-44s %8s %s\n' level mode corner gates setup "at" hold "at"; \
	for level in $(SIZE_LEVELS); do \
	  for pair in $(GATE_CORNERS); do \
	    corner=$${pair%%:*}; sram=$${pair##*:}; \
	    for mode in func shift; do \
	      line=$$(GATE_LEVEL=$$level GATE_MODE=$$mode GATE_CORNER=$$corner \
	        GATE_CELL_LIB=$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$$corner.lib \
	        GATE_SRAM_LIB=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$$sram.lib \
	        GATE_NETLIST=build/$$level/final/$$level.v GATE_SPEF=build/$$level/final/$$level.spef \
	        GATE_SDC=constraints/$${level}_$$mode.sdc \
	        $(GATE_STA) -no_splash -exit flow/common/gate_timing.tcl 2>&1 | grep "^$$level	"); \
	      if [ -z "$$line" ]; then echo "FAIL $$level $$mode $$corner: no result"; status=1; continue; fi; \
	      echo "$$line" | awk -F'\t' '{ printf "%-9s %-6s %-16s %6s %8s %-44s %8s %s\n", $$1, $$2, $$3, $$4, $$5, $$6, $$7, $$8; \
	        if ($$5 < 0 || $$7 < 0) exit 1 }' || status=1; \
	    done; \
	  done; \
	done; \
	[ $$status = 0 ] && echo "gate-timing: PASS" || echo "gate-timing: FAIL"; \
	exit $$status
