# Layout of the partition and the top: placement, clock tree, routing, GDS and views

ifndef PNR
include tools/pnr.mk
endif

PART := build/evb_part
TOP := build/evb_top
PART_NETLIST ?= $(PART)/synth/evb_part.v
TOP_NETLIST ?= $(TOP)/synth/evb_top.v
PART_SDC := constraints/evb_part_func.sdc constraints/evb_part_ports.sdc
PART_SHIFT_SDC := constraints/evb_part_shift.sdc constraints/evb_part_ports.sdc
TOP_SDC := constraints/evb_top_func.sdc constraints/evb_top_ports.sdc
TOP_SHIFT_SDC := constraints/evb_top_shift.sdc constraints/evb_top_ports.sdc
PART_VIEWS := $(PART)/place/evb_part.lef $(PART)/place/evb_part_slow.lib
PART_CORNER_VIEWS := $(PART)/place/evb_part_typ.lib $(PART)/place/evb_part_fast.lib

.PHONY: place-part place-top floorplan-check FORCE

place-part: $(PART)/place/evb_part.png $(PART)/floorplan/evb_part_grid.png \
  $(PART)/place/evb_part_shift.timing.rpt $(PART_VIEWS) $(PART_CORNER_VIEWS)
place-top: $(TOP)/place/evb_top.png $(TOP)/floorplan/evb_top_grid.png \
  $(TOP)/place/evb_top_shift.timing.rpt

# A stage reruns when the content of its inputs changes, not their dates.
# Each stage depends on a list of their checksums that is rewritten only
# when one of them differs.
define checksums
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(1) level, $(2) stage, $(3) script, $(4) inputs besides the script and
# the settings, $(5) environment, $(6) outputs
define stage
build/$(1)/$(2).inputs: $(3) flow/$(1)/setup.tcl flow/common/flow.tcl flow/common/scan.tcl \
  flow/common/spares.tcl flow/common/spare_sites.py $(4) FORCE
	$$(checksums)
$(6) &: build/$(1)/$(2).inputs
	@echo "layout $(1) $(2)"
	@$(5) $(PNR) $(3) > build/$(1)/$(2).log 2>&1 || { tail -30 build/$(1)/$(2).log; exit 1; }
endef

# partition
PART_ENV := NETLIST=$(PART_NETLIST) SDC_FILES=$(firstword $(PART_SDC))
$(eval $(call stage,evb_part,floorplan/1_floorplan,flow/evb_part/floorplan.tcl,\
  $(PART_NETLIST) $(PART_SDC),$(PART_ENV),$(PART)/floorplan/1_floorplan.odb))
$(eval $(call stage,evb_part,floorplan/2_scan_swap,flow/evb_part/scan.tcl,\
  $(PART)/floorplan/1_floorplan.odb,$(PART_ENV),$(PART)/floorplan/2_scan_swap.odb))
$(eval $(call stage,evb_part,floorplan/3_pdn,flow/evb_part/pdn.tcl,\
  $(PART)/floorplan/2_scan_swap.odb,$(PART_ENV),$(PART)/floorplan/3_pdn.odb $(PART)/floorplan/3_pdn.def))
$(eval $(call stage,evb_part,place/evb_part,flow/evb_part/place.tcl,\
  $(PART)/floorplan/3_pdn.odb $(PART_SDC),$(PART_ENV),\
  $(PART)/place/evb_part.odb $(PART)/place/evb_part.def $(PART)/place/evb_part.v))
$(eval $(call stage,evb_part,place/views,flow/evb_part/views.tcl,\
  $(PART)/place/evb_part.odb $(PART_SDC),$(PART_ENV),$(PART_VIEWS)))
$(foreach corner,typ fast,$(eval $(call stage,evb_part,place/views_$(corner),flow/evb_part/views.tcl,\
  $(PART)/place/evb_part.odb $(PART_SDC) flow/common/closing.tcl,$(PART_ENV) VIEW=$(corner),\
  $(PART)/place/evb_part_$(corner).lib)))
$(eval $(call stage,evb_part,place/shift,flow/common/timing.tcl,\
  $(PART)/place/evb_part.odb $(PART_SHIFT_SDC),\
  LEVEL=evb_part MODE=shift MODE_SDC=$(firstword $(PART_SHIFT_SDC)),\
  $(PART)/place/evb_part_shift.timing.rpt))

# top
TOP_ENV := NETLIST=$(TOP_NETLIST) SDC_FILES=$(firstword $(TOP_SDC))
$(eval $(call stage,evb_top,floorplan/1_floorplan,flow/evb_top/floorplan.tcl,\
  $(TOP_NETLIST) $(TOP_SDC) $(PART_VIEWS),$(TOP_ENV),$(TOP)/floorplan/1_floorplan.odb))
$(eval $(call stage,evb_top,floorplan/2_scan_swap,flow/evb_top/scan.tcl,\
  $(TOP)/floorplan/1_floorplan.odb,$(TOP_ENV),$(TOP)/floorplan/2_scan_swap.odb))
$(eval $(call stage,evb_top,floorplan/3_pdn,flow/evb_top/pdn.tcl,\
  $(TOP)/floorplan/2_scan_swap.odb,$(TOP_ENV),$(TOP)/floorplan/3_pdn.odb $(TOP)/floorplan/3_pdn.def))
$(eval $(call stage,evb_top,place/evb_top,flow/evb_top/place.tcl,\
  $(TOP)/floorplan/3_pdn.odb $(TOP_SDC) $(PART_VIEWS),$(TOP_ENV),\
  $(TOP)/place/evb_top.odb $(TOP)/place/evb_top.def $(TOP)/place/evb_top.v))
$(eval $(call stage,evb_top,place/shift,flow/common/timing.tcl,\
  $(TOP)/place/evb_top.odb $(TOP_SHIFT_SDC) $(PART_VIEWS),\
  LEVEL=evb_top MODE=shift MODE_SDC=$(firstword $(TOP_SHIFT_SDC)),\
  $(TOP)/place/evb_top_shift.timing.rpt))

# pictures
# $(1) level, $(2) DEF, $(3) picture, $(4) environment
define picture
$(3): $(2) flow/common/picture.tcl
	@LEVEL=$(1) DEF=$(2) IMAGE=$(3) $(4) $(DEF_TOOL) flow/common/picture.tcl > $(3).log 2>&1 \
	  || { tail -20 $(3).log; exit 1; }
endef
$(eval $(call picture,evb_part,$(PART)/place/evb_part.def,$(PART)/place/evb_part.png))
$(eval $(call picture,evb_part,$(PART)/floorplan/3_pdn.def,$(PART)/floorplan/evb_part_grid.png,GRID=1))
$(eval $(call picture,evb_top,$(TOP)/place/evb_top.def,$(TOP)/place/evb_top.png))
$(eval $(call picture,evb_top,$(TOP)/floorplan/3_pdn.def,$(TOP)/floorplan/evb_top_grid.png,GRID=1))

# floorplan and scan check of both placed levels
floorplan-check: $(PART)/place/evb_part.def $(TOP)/place/evb_top.def $(PART_VIEWS)
	@status=0; \
	for level in evb_part evb_top; do \
	  echo "floorplan check of $$level"; \
	  LEVEL=$$level DEF=build/$$level/place/$$level.def $(DEF_TOOL) flow/check_floorplan.tcl \
	    > build/$$level/place/floorplan_check.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL) |passed, .* failed|rror' build/$$level/place/floorplan_check.log; \
	done; \
	exit $$status

# Clock tree, routing, GDS and views
# The top reads the partition's routed views and merges its GDS.

.PHONY: cts-part route-part final-part layout-part cts-top route-top final-top layout-top eco-part eco-top

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist
KIT_LEF := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(KIT)/sg13g2_sram/lef/$(SRAM).lef
KIT_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/$(SRAM).gds
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
ROUTED_VIEWS := $(PART)/views/evb_part.lef $(foreach corner,slow typ fast,$(PART)/views/evb_part_$(corner).lib)

cts-part: $(PART)/cts/evb_part.png
route-part: $(PART)/route/evb_part.png
eco-part: $(PART)/eco/evb_part.odb
final-part: $(PART)/final/evb_part.gds $(PART)/final/evb_part.png $(ROUTED_VIEWS)
layout-part: cts-part route-part final-part
cts-top: $(TOP)/cts/evb_top.png
route-top: $(TOP)/route/evb_top.png
eco-top: $(TOP)/eco/evb_top.odb
final-top: $(TOP)/final/evb_top.gds $(TOP)/final/evb_top.png
layout-top: cts-top route-top final-top

# $(1) level, $(2) DEF, $(3) GDS, $(4) LEF files besides the kit's, $(5) layouts besides the kit's
define gds
$(3): $(2) flow/common/gds.py $(4) $(5)
	@echo "layout $(1) gds"
	@$(GDS_PYTHON) flow/common/gds.py --def $(2) --lef $(KIT_LEF) $(4) --gds $(KIT_GDS) $(5) \
	  --map $(PLATFORM)/sg13g2.map --out $(3) > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }
endef

# partition
$(eval $(call stage,evb_part,cts/evb_part,flow/evb_part/cts.tcl,\
  flow/common/closing.tcl tools/pnr.mk $(PART)/place/evb_part.odb $(PART_SDC),\
  $(PART_ENV) CTS_ARGS="$(CTS_ARGS) $(PART_CTS_ARGS)",$(PART)/cts/evb_part.odb $(PART)/cts/evb_part.def))
$(eval $(call stage,evb_part,route/evb_part,flow/evb_part/route.tcl,\
  flow/common/closing.tcl $(PART)/cts/evb_part.odb $(PART_SDC),$(PART_ENV),\
  $(PART)/route/evb_part.odb $(PART)/route/evb_part.def))
# The ECO times both modes on the routed database and repairs what fails.
# The final stage reads its database.
PART_ECO_ENV := $(PART_ENV) MODE_SDC_FILES="$(firstword $(PART_SDC)) $(firstword $(PART_SHIFT_SDC))"
$(eval $(call stage,evb_part,eco/evb_part,flow/evb_part/eco.tcl,\
  flow/common/closing.tcl flow/common/eco.tcl $(PART)/route/evb_part.odb $(PART_SDC) $(PART_SHIFT_SDC),\
  $(PART_ECO_ENV),$(PART)/eco/evb_part.odb $(PART)/eco/eco.rpt))
$(eval $(call stage,evb_part,final/evb_part,flow/evb_part/finish.tcl,\
  flow/common/closing.tcl $(PART)/eco/evb_part.odb $(PART_SDC),$(PART_ENV) INPUT_DB=$(PART)/eco/evb_part.odb,\
  $(PART)/final/evb_part.odb $(PART)/final/evb_part.def $(PART)/final/evb_part.v $(PART)/final/evb_part.spef))
$(eval $(call gds,evb_part,$(PART)/final/evb_part.def,$(PART)/final/evb_part.gds))

# Each corner's parasitics: the nominal extraction with the capacitance
# scaled for the corner, as for the hand-off SPEF and flat timing.
# $(1) level
define corner_spef
build/$(1)/final/$(1)_%.spef: build/$(1)/final/$(1).spef flow/common/corner_spef.py
	@python3 flow/common/corner_spef.py --corner $$* --spef $$< --out $$@
endef
$(foreach level,evb_part evb_top,$(eval $(call corner_spef,$(level))))

# Each view is written in a session of its own, so that no corner's
# libraries leak into another's, and on its own corner's parasitics.
PART_VIEW_INPUTS := flow/common/closing.tcl $(PART)/final/evb_part.odb $(PART_SDC)
$(eval $(call stage,evb_part,views/lef,flow/common/views.tcl,$(PART_VIEW_INPUTS),\
  $(PART_ENV) LEVEL=evb_part VIEW=lef,$(PART)/views/evb_part.lef))
$(foreach corner,slow typ fast,$(eval $(call stage,evb_part,views/$(corner),flow/common/views.tcl,\
  $(PART_VIEW_INPUTS) $(PART)/final/evb_part_$(corner).spef,\
  $(PART_ENV) LEVEL=evb_part VIEW=$(corner),$(PART)/views/evb_part_$(corner).lib)))

# top
TOP_ROUTED_ENV := $(TOP_ENV) PARTITION_VIEWS=$(PART)/views
$(eval $(call stage,evb_top,cts/1_tree,flow/evb_top/tree.tcl,\
  flow/common/closing.tcl tools/pnr.mk $(TOP)/place/evb_top.odb $(TOP_SDC) $(ROUTED_VIEWS),\
  $(TOP_ROUTED_ENV) CTS_ARGS="$(TOP_CTS_ARGS)",\
  $(TOP)/cts/1_tree.odb $(TOP)/cts/1_tree.def))
$(eval $(call stage,evb_top,cts/evb_top,flow/evb_top/cts.tcl,\
  flow/common/closing.tcl $(TOP)/cts/1_tree.odb $(TOP_SDC) $(ROUTED_VIEWS),$(TOP_ROUTED_ENV),\
  $(TOP)/cts/evb_top.odb $(TOP)/cts/evb_top.def))
$(eval $(call stage,evb_top,route/evb_top,flow/evb_top/route.tcl,\
  flow/common/closing.tcl $(TOP)/cts/evb_top.odb $(TOP_SDC) $(ROUTED_VIEWS),$(TOP_ROUTED_ENV),\
  $(TOP)/route/evb_top.odb $(TOP)/route/evb_top.def))
TOP_ECO_ENV := $(TOP_ROUTED_ENV) MODE_SDC_FILES="$(firstword $(TOP_SDC)) $(firstword $(TOP_SHIFT_SDC))"
$(eval $(call stage,evb_top,eco/evb_top,flow/evb_top/eco.tcl,\
  flow/common/closing.tcl flow/common/eco.tcl $(TOP)/route/evb_top.odb $(TOP_SDC) $(TOP_SHIFT_SDC) $(ROUTED_VIEWS),\
  $(TOP_ECO_ENV),$(TOP)/eco/evb_top.odb $(TOP)/eco/eco.rpt))
$(eval $(call stage,evb_top,final/evb_top,flow/evb_top/finish.tcl,\
  flow/common/closing.tcl $(TOP)/eco/evb_top.odb $(TOP_SDC) $(ROUTED_VIEWS),$(TOP_ROUTED_ENV) INPUT_DB=$(TOP)/eco/evb_top.odb,\
  $(TOP)/final/evb_top.odb $(TOP)/final/evb_top.def $(TOP)/final/evb_top.v $(TOP)/final/evb_top.spef))
$(eval $(call gds,evb_top,$(TOP)/final/evb_top.def,$(TOP)/final/evb_top.gds,\
  $(PART)/views/evb_part.lef,$(PART)/final/evb_part.gds))

# The block's own views for chip integration, one session a view as for the
# partition
TOP_ROUTED_VIEWS := $(TOP)/views/evb_top.lef $(foreach corner,slow typ fast,$(TOP)/views/evb_top_$(corner).lib)
TOP_VIEW_INPUTS := flow/common/closing.tcl $(TOP)/final/evb_top.odb $(TOP_SDC) $(ROUTED_VIEWS)
$(eval $(call stage,evb_top,views/lef,flow/common/views.tcl,$(TOP_VIEW_INPUTS),\
  $(TOP_ROUTED_ENV) LEVEL=evb_top VIEW=lef,$(TOP)/views/evb_top.lef))
$(foreach corner,slow typ fast,$(eval $(call stage,evb_top,views/$(corner),flow/common/views.tcl,\
  $(TOP_VIEW_INPUTS) $(TOP)/final/evb_top_$(corner).spef,\
  $(TOP_ROUTED_ENV) LEVEL=evb_top VIEW=$(corner),$(TOP)/views/evb_top_$(corner).lib)))

# ECO demonstration
# A copy of the routed partition gets a setup and a hold violation planted,
# and the ECO stage runs on it in the copy's folder.
ECO_DEMO := build/eco_demo/evb_part
.PHONY: eco-demo-part
eco-demo-part: $(PART)/route/evb_part.odb flow/common/plant_violation.tcl flow/common/eco.tcl flow/evb_part/eco.tcl
	@rm -rf $(ECO_DEMO)
	@mkdir -p $(ECO_DEMO)/route
	@cp $(PART)/route/evb_part.odb $(ECO_DEMO)/route/
	@echo "layout evb_part plant"
	@LEVEL=evb_part BUILD_DIR=$(ECO_DEMO) $(PART_ECO_ENV) $(PNR) flow/common/plant_violation.tcl \
	  > $(ECO_DEMO)/plant.log 2>&1 || { tail -30 $(ECO_DEMO)/plant.log; exit 1; }
	@cat $(ECO_DEMO)/route/plant.rpt
	@echo "layout evb_part eco"
	@BUILD_DIR=$(ECO_DEMO) $(PART_ECO_ENV) $(PNR) flow/evb_part/eco.tcl \
	  > $(ECO_DEMO)/eco.log 2>&1 || { tail -30 $(ECO_DEMO)/eco.log; exit 1; }
	@cat $(ECO_DEMO)/eco/eco.rpt

# pictures
$(eval $(call picture,evb_part,$(PART)/cts/evb_part.def,$(PART)/cts/evb_part.png))
$(eval $(call picture,evb_part,$(PART)/route/evb_part.def,$(PART)/route/evb_part.png))
$(eval $(call picture,evb_part,$(PART)/final/evb_part.def,$(PART)/final/evb_part.png))
$(eval $(call picture,evb_top,$(TOP)/cts/evb_top.def,$(TOP)/cts/evb_top.png,PARTITION_VIEWS=$(PART)/views))
$(eval $(call picture,evb_top,$(TOP)/route/evb_top.def,$(TOP)/route/evb_top.png,PARTITION_VIEWS=$(PART)/views))
$(eval $(call picture,evb_top,$(TOP)/final/evb_top.def,$(TOP)/final/evb_top.png,PARTITION_VIEWS=$(PART)/views))

# README and plan pictures: placement by unit from the routed DEFs, power grid left out
PYTHON_EXE ?= python3
PICTURE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
.PHONY: doc-picture
doc-picture: $(TOP)/final/evb_top.def $(PART)/final/evb_part.def flow/common/unit_picture.py
	$(PYTHON_EXE) flow/common/unit_picture.py evb_top doc/evb_top.png 1200 \
	  $(PART)/final/evb_part.def $(TOP)/final/evb_top.def -- $(PICTURE_LEFS)
	$(PYTHON_EXE) flow/common/unit_picture.py evb_part doc/evb_part.png 1200 \
	  $(PART)/final/evb_part.def -- $(PICTURE_LEFS)

# Release checksums
# The final DEF and GDS of both levels, with the router's version and thread
# count and the GDS writer's version. layout-checksums writes the committed
# file; layout-rebuild-check rebuilds the layouts and fails on any difference
# from it, the first step of a metal-only fix on these layouts.
LAYOUT_CHECKSUMS := flow/layout_checksums.txt
LAYOUT_FILES := $(PART)/final/evb_part.def $(PART)/final/evb_part.gds \
  $(TOP)/final/evb_top.def $(TOP)/final/evb_top.gds
define layout_checksums
{ echo "# Final layouts of both levels, written by make layout-checksums"; \
  echo "# router $(PNR_VERSION), $(PNR_THREADS) threads"; \
  echo "# GDS writer KLayout $$($(GDS_PYTHON) -c 'import klayout; print(klayout.__version__)')"; \
  md5sum $(LAYOUT_FILES); } > $(1)
endef

.PHONY: layout-checksums layout-rebuild-check
layout-checksums: layout-part layout-top
	@$(call layout_checksums,$(LAYOUT_CHECKSUMS))
	@cat $(LAYOUT_CHECKSUMS)

layout-rebuild-check: layout-part layout-top
	@$(call layout_checksums,$(BUILD)/layout_checksums.txt)
	@if diff $(LAYOUT_CHECKSUMS) $(BUILD)/layout_checksums.txt; then \
	  echo "PASS layouts equal to $(LAYOUT_CHECKSUMS)"; \
	else \
	  echo "FAIL layouts differ from $(LAYOUT_CHECKSUMS)"; exit 1; \
	fi

# Each level's slow and fast views beside timing of the routed level on the
# nominal extraction and on the corner's own parasitics: clock insertion
# and one clock-to-output arc (flow/common/view_probe.py). The ports' load
# is that of the port constraints.
VIEW_PROBE := build/view_probe
VIEW_PROBE_LOAD := 0.020
VIEW_PROBE_PORT_evb_part := strm_valid
VIEW_PROBE_PORT_evb_top := out_valid
VIEW_PROBE_ENV_evb_part = $(PART_ENV)
VIEW_PROBE_ENV_evb_top = $(TOP_ROUTED_ENV)
.PHONY: view-probe
# $(1) level, $(2) corner
define view_probe
$(VIEW_PROBE)/$(1)_$(2).txt: build/$(1)/views/$(1)_$(2).lib build/$(1)/final/$(1).spef build/$(1)/final/$(1)_$(2).spef \
  flow/common/view_probe.tcl flow/common/view_probe.py
	@mkdir -p $$(@D)
	@for spef in build/$(1)/final/$(1).spef build/$(1)/final/$(1)_$(2).spef; do \
	  $(VIEW_PROBE_ENV_$(1)) LEVEL=$(1) VIEW=$(2) SPEF=$$$$spef PORT=$(VIEW_PROBE_PORT_$(1)) \
	    $(PNR) flow/common/view_probe.tcl > $$$$(echo $$@ | sed 's/\.txt$$$$//')_$$$$(basename $$$$spef .spef).log 2>&1 \
	    || { tail -20 $$$$(echo $$@ | sed 's/\.txt$$$$//')_$$$$(basename $$$$spef .spef).log; exit 1; }; \
	done
	@python3 flow/common/view_probe.py --level $(1) --corner $(2) --port $(VIEW_PROBE_PORT_$(1)) --load $(VIEW_PROBE_LOAD) \
	  --view $$< --probe $(VIEW_PROBE)/$(1)_$(2)_$(1).log --probe $(VIEW_PROBE)/$(1)_$(2)_$(1)_$(2).log > $$@
	@cat $$@
endef
$(foreach level,evb_part evb_top,$(foreach corner,slow fast,$(eval $(call view_probe,$(level),$(corner)))))
view-probe: $(foreach level,evb_part evb_top,$(foreach corner,slow fast,$(VIEW_PROBE)/$(level)_$(corner).txt))

# The top's boundary with its partitions at the slow and fast corners:
# worst setup and hold by partition and port group, the partitions timed by
# their views of the corner and the top on its SPEF of the corner
# (flow/common/boundary_slack.tcl).
BOUNDARY := build/boundary
.PHONY: boundary-slack
# $(1) corner
define boundary_slack
$(BOUNDARY)/boundary_$(1).txt: $(TOP)/final/evb_top.odb $(TOP)/final/evb_top_$(1).spef $(ROUTED_VIEWS) \
  flow/common/boundary_slack.tcl $(TOP_SDC)
	@mkdir -p $$(@D)
	@$(TOP_ROUTED_ENV) LEVEL=evb_top VIEW=$(1) SPEF=$(TOP)/final/evb_top_$(1).spef \
	  $(PNR) flow/common/boundary_slack.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
	@sed -n '/^boundary /,$$$$p' $$@.log | grep -v '^\[' > $$@
	@cat $$@
endef
$(foreach corner,slow fast,$(eval $(call boundary_slack,$(corner))))
boundary-slack: $(BOUNDARY)/boundary_slow.txt $(BOUNDARY)/boundary_fast.txt
