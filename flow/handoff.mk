# Hand-off views for chip integration

HANDOFF := build/handoff
HANDOFF_RUN := build/handoff_run
HANDOFF_CORNERS ?= slow typ fast
HANDOFF_MODES := func shift
HANDOFF_STA ?= sta
HANDOFF_PYTHON ?= python3
HANDOFF_CHECK_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib

HANDOFF_SESSIONS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_SDC := $(foreach level,evb_part evb_top,$(foreach mode,$(HANDOFF_MODES),$(level)_$(mode)))

HANDOFF_PART := $(addprefix $(HANDOFF)/evb_part/,evb_part.gds evb_part.v evb_part.lef \
  $(foreach corner,slow typ fast,evb_part_$(corner).lib) $(foreach corner,$(HANDOFF_CORNERS),evb_part_$(corner).spef) \
  spares.tsv)
HANDOFF_TOP := $(addprefix $(HANDOFF)/evb_top/,evb_top.gds evb_top.v evb_top.lef \
  $(foreach corner,slow typ fast,evb_top_$(corner).lib) $(foreach corner,$(HANDOFF_CORNERS),evb_top_$(corner).spef) \
  pin_map.tsv scan_chains.txt spares.tsv)
HANDOFF_FLAT := $(addprefix $(HANDOFF)/flat/,evb_top_flat.v summary.txt \
  $(foreach session,$(HANDOFF_SESSIONS),timing_$(session).rpt paths_$(session).rpt))
HANDOFF_CONSTRAINTS := $(foreach name,$(HANDOFF_SDC),$(HANDOFF)/constraints/$(name).sdc) \
  $(HANDOFF)/constraints/sdc_check.txt \
  $(foreach level,evb_part evb_top,$(foreach name,func shift ports,$(HANDOFF)/constraints/source/$(level)_$(name).sdc))
HANDOFF_DOCS := $(addprefix $(HANDOFF)/doc/,integration.rst pin_map.rst budgets.rst)
HANDOFF_FILES := $(HANDOFF_PART) $(HANDOFF_TOP) $(HANDOFF_FLAT) $(HANDOFF_CONSTRAINTS) $(HANDOFF_DOCS)

.PHONY: handoff pin-map

handoff: $(HANDOFF)/MANIFEST.tsv

$(HANDOFF)/MANIFEST.tsv: $(HANDOFF_FILES) flow/common/handoff_manifest.py FORCE
	@$(HANDOFF_PYTHON) flow/common/handoff_manifest.py --dir $(HANDOFF) --corners "$(HANDOFF_CORNERS)" \
	  --modes "$(HANDOFF_MODES)" --out $@
	@echo "hand-off views in $(HANDOFF), $$(du -sh $(HANDOFF) | cut -f1)"

# copies of the flow's views
# $(1) hand-off file, $(2) source
define handoff_copy
$(1): $(2)
	@mkdir -p $$(@D)
	@cp $$< $$@
endef
$(foreach level,evb_part evb_top,\
  $(foreach name,$(level).gds $(level).v,$(eval $(call handoff_copy,$(HANDOFF)/$(level)/$(name),build/$(level)/final/$(name))))\
  $(foreach name,$(level).lef $(foreach corner,slow typ fast,$(level)_$(corner).lib),\
    $(eval $(call handoff_copy,$(HANDOFF)/$(level)/$(name),build/$(level)/views/$(name)))))
$(foreach name,$(HANDOFF_SDC) evb_part_ports evb_top_ports,\
  $(eval $(call handoff_copy,$(HANDOFF)/constraints/source/$(name).sdc,constraints/$(name).sdc)))
$(foreach level,evb_part evb_top,$(eval $(call handoff_copy,$(HANDOFF)/$(level)/spares.tsv,build/checks/spares/$(level).tsv)))
$(foreach name,integration budgets,$(eval $(call handoff_copy,$(HANDOFF)/doc/$(name).rst,doc/$(name).rst)))

# flat timing
# The flat check's own sessions, on the flow's SPEF scaled to each corner
# and never on a sign-off extraction, so that the reports go with the SPEF
# handed off. The sessions keep their scaled SPEF for that.
HANDOFF_FLAT_INPUTS := $(PART)/final/evb_part.v $(PART)/final/evb_part.def $(PART)/final/evb_part.spef \
  $(TOP)/final/evb_top.v $(TOP)/final/evb_top.def $(TOP)/final/evb_top.spef \
  $(foreach name,func shift ports,constraints/evb_top_$(name).sdc) signoff/checks/flat_timing.tcl signoff/checks/flat.mk

$(HANDOFF_RUN)/flat.inputs: $(HANDOFF_FLAT_INPUTS) FORCE
	$(checksums)

$(HANDOFF_RUN)/flat/summary.txt: $(HANDOFF_RUN)/flat.inputs
	@echo "hand-off flat timing, $(HANDOFF_MODES) at $(HANDOFF_CORNERS)"
	@mkdir -p $(@D)
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-flat FLAT=$(@D) \
	  FLAT_CORNERS="$(HANDOFF_CORNERS)" FLAT_PART_RUNS= FLAT_TOP_RUNS= FLAT_KEEP_SPEF=1 > $@.new 2>&1; \
	status=$$?; \
	rm -f $(@D)/shift_*/*.spef; \
	if [ $$status = 0 ]; then mv $@.new $@; grep -E '^(flat timing took|check-flat)' $@; \
	else cat $@.new; exit 1; fi

$(HANDOFF)/flat/summary.txt: $(HANDOFF_RUN)/flat/summary.txt
	@mkdir -p $(@D)
	@cp $< $@

$(HANDOFF)/flat/timing_%.rpt: $(HANDOFF_RUN)/flat/summary.txt flow/common/handoff_flat.py
	@mkdir -p $(@D)
	@$(HANDOFF_PYTHON) flow/common/handoff_flat.py --facts $(HANDOFF_RUN)/flat/$*/flat.tsv \
	  --mode $(word 1,$(subst _, ,$*)) --corner $(word 2,$(subst _, ,$*)) --out $@

$(HANDOFF)/flat/paths_%.rpt: $(HANDOFF_RUN)/flat/summary.txt
	@mkdir -p $(@D)
	@cp $(HANDOFF_RUN)/flat/$*/paths.rpt $@

$(HANDOFF)/evb_part/evb_part_%.spef: $(HANDOFF_RUN)/flat/summary.txt
	@mkdir -p $(@D)
	@cp $(HANDOFF_RUN)/flat/func_$*/evb_part.spef $@

$(HANDOFF)/evb_top/evb_top_%.spef: $(HANDOFF_RUN)/flat/summary.txt
	@mkdir -p $(@D)
	@cp $(HANDOFF_RUN)/flat/func_$*/evb_top.spef $@

$(HANDOFF)/flat/evb_top_flat.v: $(PART)/final/evb_part.v $(TOP)/final/evb_top.v
	@mkdir -p $(@D)
	@{ echo "// evb_top with its partition evb_part, routed netlists of both levels"; cat $^; } > $@

# constraints
# Written in the router from the routed layout with the hand-off's slow and
# fast SPEF, then read back on the hand-off netlist with nothing else. An
# SDC that fails the read is moved out of the hand-off.
$(HANDOFF)/constraints/evb_part_%.sdc: flow/common/handoff_sdc.tcl flow/common/closing.tcl $(PART)/final/evb_part.odb \
  constraints/evb_part_%.sdc constraints/evb_part_ports.sdc $(HANDOFF)/evb_part/evb_part_slow.spef \
  $(HANDOFF)/evb_part/evb_part_fast.spef
	@mkdir -p $(@D) $(HANDOFF_RUN)/sdc
	@echo "hand-off constraints evb_part $*"
	@LEVEL=evb_part MODE=$* SPEF_DIR=$(HANDOFF)/evb_part SDC_OUT=$@ $(PNR) flow/common/handoff_sdc.tcl \
	  > $(HANDOFF_RUN)/sdc/evb_part_$*.log 2>&1 || { tail -20 $(HANDOFF_RUN)/sdc/evb_part_$*.log; rm -f $@; exit 1; }

$(HANDOFF)/constraints/evb_top_%.sdc: flow/common/handoff_sdc.tcl flow/common/closing.tcl $(TOP)/final/evb_top.odb \
  constraints/evb_top_%.sdc constraints/evb_top_ports.sdc $(ROUTED_VIEWS) $(HANDOFF)/evb_top/evb_top_slow.spef \
  $(HANDOFF)/evb_top/evb_top_fast.spef
	@mkdir -p $(@D) $(HANDOFF_RUN)/sdc
	@echo "hand-off constraints evb_top $*"
	@LEVEL=evb_top MODE=$* PARTITION_VIEWS=$(PART)/views SPEF_DIR=$(HANDOFF)/evb_top SDC_OUT=$@ \
	  $(PNR) flow/common/handoff_sdc.tcl > $(HANDOFF_RUN)/sdc/evb_top_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_RUN)/sdc/evb_top_$*.log; rm -f $@; exit 1; }

# $(1) SDC name, $(2) design, $(3) netlists, $(4) Liberty files besides the kit's
define handoff_sdc_check
$(HANDOFF_RUN)/sdc/$(1).check: $(HANDOFF)/constraints/$(1).sdc flow/common/handoff_sdc_check.tcl $(3) $(4)
	@SDC=$$< DESIGN=$(2) NETLISTS="$(3)" LIBERTY="$(HANDOFF_CHECK_LIBS) $(4)" \
	  $(HANDOFF_STA) -no_splash -threads 1 -exit flow/common/handoff_sdc_check.tcl > $$@.log 2>&1; \
	status=$$$$?; grep -E '^(PASS|FAIL) ' $$@.log || tail -5 $$@.log; \
	if [ $$$$status = 0 ] && grep -q '^PASS ' $$@.log; then cp $$@.log $$@; \
	else mv $$< $(HANDOFF_RUN)/sdc/$(1).rejected.sdc; exit 1; fi
endef
$(foreach mode,$(HANDOFF_MODES),\
  $(eval $(call handoff_sdc_check,evb_part_$(mode),evb_part,$(HANDOFF)/evb_part/evb_part.v))\
  $(eval $(call handoff_sdc_check,evb_top_$(mode),evb_top,$(HANDOFF)/evb_top/evb_top.v,$(HANDOFF)/evb_part/evb_part_slow.lib)))

$(HANDOFF)/constraints/sdc_check.txt: $(foreach name,$(HANDOFF_SDC),$(HANDOFF_RUN)/sdc/$(name).check)
	@cat $^ > $@

# pins and scan chains
$(HANDOFF_RUN)/pin_map.rst $(HANDOFF_RUN)/pin_map.tsv &: $(TOP)/final/evb_top.def flow/common/pin_map.py
	@mkdir -p $(HANDOFF_RUN)
	@$(HANDOFF_PYTHON) flow/common/pin_map.py --def $< --design evb_top --source $< \
	  --rst $(HANDOFF_RUN)/pin_map.rst --tsv $(HANDOFF_RUN)/pin_map.tsv

$(HANDOFF)/evb_top/pin_map.tsv: $(HANDOFF_RUN)/pin_map.tsv
	@mkdir -p $(@D)
	@cp $< $@

# The committed pin map must match the routed top.
$(HANDOFF)/doc/pin_map.rst: doc/pin_map.rst $(HANDOFF_RUN)/pin_map.rst
	@cmp -s $^ || { echo "doc/pin_map.rst differs from the pins of $(TOP)/final/evb_top.def: make pin-map"; exit 1; }
	@mkdir -p $(@D)
	@cp $< $@

pin-map: $(HANDOFF_RUN)/pin_map.rst
	cp $< doc/pin_map.rst

$(HANDOFF)/evb_top/scan_chains.txt: $(HANDOFF)/evb_top/evb_top.v $(HANDOFF)/evb_part/evb_part.v signoff/checks/scan_chains.py \
  $(HANDOFF)/evb_top/spares.tsv $(HANDOFF)/evb_part/spares.tsv
	@mkdir -p $(HANDOFF_RUN)/scan
	@$(HANDOFF_PYTHON) signoff/checks/scan_chains.py --top evb_top $(addprefix --netlist ,$(filter %.v,$^)) \
	  $(addprefix --cells ,$(CELL_MODELS) $(SRAM_MODEL)) --setup $(HANDOFF_RUN)/scan/scan_setup.sv \
	  --spares evb_top=$(HANDOFF)/evb_top/spares.tsv --spares evb_part=$(HANDOFF)/evb_part/spares.tsv > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
