# Layout of the partition and the top through placement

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

.PHONY: place-part place-top floorplan-check FORCE

place-part: $(PART)/place/evb_part.png $(PART)/floorplan/evb_part_grid.png \
  $(PART)/place/evb_part_shift.timing.rpt $(PART_VIEWS)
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
build/$(1)/$(2).inputs: $(3) flow/$(1)/setup.tcl flow/common/flow.tcl flow/common/scan.tcl $(4) FORCE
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
