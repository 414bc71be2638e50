# The rules below read the level's folder and settings, so this file is included after the stages
# of the levels are defined.
ifndef zvc_slice_SETTINGS
$(error flow/late.mk must be included after the stages of the levels)
endif

PYTHON_EXE ?= python3
SLICE_HANDOFF := $(zvc_slice_DIR)/handoff

# LATE STAGES OF ONE LEVEL
# $(call late_stages,LEVEL,VIEWS): VIEWS are read by every late stage
define late_stages
$(1)_LATE_SETTINGS := $$($(1)_SETTINGS) tools/late.mk $(2)

$$($(1)_DIR)/4_cts.sum: $$($(1)_DIR)/3_place.odb flow/$(1)/cts.tcl $$($(1)_LATE_SETTINGS) FORCE
	$$(stamp)
$$($(1)_DIR)/4_cts.odb: $$($(1)_DIR)/4_cts.sum
	$$(call pnr_stage,$(1),cts)

$$($(1)_DIR)/5_route.sum: $$($(1)_ROUTE_INPUT) flow/$(1)/route.tcl $$($(1)_LATE_SETTINGS) FORCE
	$$(stamp)
$$($(1)_DIR)/5_route.odb: $$($(1)_DIR)/5_route.sum
	$$(call pnr_stage,$(1),route)

$$($(1)_DIR)/6_final.sum: $$($(1)_DIR)/5_route.odb flow/$(1)/final.tcl $$($(1)_LATE_SETTINGS) FORCE
	$$(stamp)
$$($(1)_DIR)/6_final.odb: $$($(1)_DIR)/6_final.sum
	$$(call pnr_stage,$(1),final)
$$($(1)_DIR)/6_final.spef: $$($(1)_DIR)/6_final.odb ;

$$($(1)_DIR)/7_eco.sum: $$($(1)_DIR)/6_final.odb $$($(1)_DIR)/6_final.spef flow/$(1)/eco.tcl $$($(1)_LATE_SETTINGS) FORCE
	$$(stamp)
$$($(1)_DIR)/7_eco.odb: $$($(1)_DIR)/7_eco.sum
	$$(call pnr_stage,$(1),eco)
$$($(1)_DIR)/final.def $$($(1)_DIR)/final.v $$($(1)_DIR)/final.spef: $$($(1)_DIR)/7_eco.odb ;

.PHONY: $(1)-cts $(1)-route $(1)-final $(1)-eco $(1)-gds $(1)-handoff
$(1)-cts: $$($(1)_DIR)/4_cts.odb
$(1)-route: $$($(1)_DIR)/5_route.odb
$(1)-final: $$($(1)_DIR)/6_final.odb
$(1)-eco: $$($(1)_DIR)/7_eco.odb
$(1)-gds: $$($(1)_DIR)/final.gds
endef

# The top repairs hold in the test modes in a stage of its own between the clock tree and routing.
zvc_slice_ROUTE_INPUT := $(zvc_slice_DIR)/4_cts.odb
zvc_top_ROUTE_INPUT := $(zvc_top_DIR)/4_scan_hold.odb

$(eval $(call late_stages,zvc_slice,))
$(eval $(call late_stages,zvc_top,$(SLICE_HANDOFF)/zvc_slice_slow.lib $(SLICE_HANDOFF)/zvc_slice_fast.lib))

TOP_TEST_SDC := constraints/zvc_top_shift.sdc constraints/zvc_top_capture.sdc constraints/zvc_top_test_ports.sdc \
  constraints/zvc_top_env.sdc
$(zvc_top_DIR)/4_scan_hold.sum: $(zvc_top_DIR)/4_cts.odb flow/zvc_top/scan_hold.tcl $(TOP_TEST_SDC) $(zvc_top_LATE_SETTINGS) FORCE
	$(stamp)
$(zvc_top_DIR)/4_scan_hold.odb: $(zvc_top_DIR)/4_scan_hold.sum
	$(call pnr_stage,zvc_top,scan_hold)
.PHONY: zvc_top-scan-hold
zvc_top-scan-hold: $(zvc_top_DIR)/4_scan_hold.odb

# GDS
# Cells are streamed as instances of the kit's layouts, and each slice as an instance of its own
# GDS. The SRAMs have no layout and stay empty.
$(zvc_slice_DIR)/gds.sum: $(zvc_slice_DIR)/final.def scripts/merge_gds.py FORCE
	$(stamp)
$(zvc_slice_DIR)/final.gds: $(zvc_slice_DIR)/gds.sum
	$(PYTHON_EXE) scripts/merge_gds.py --def $(zvc_slice_DIR)/final.def --platform $(PLATFORM_DIR) \
	  --output $@ > $(zvc_slice_DIR)/logs/gds.log 2>&1 || (tail -20 $(zvc_slice_DIR)/logs/gds.log; false)

$(zvc_top_DIR)/gds.sum: $(zvc_top_DIR)/final.def $(SLICE_HANDOFF)/zvc_slice.lef $(zvc_slice_DIR)/final.gds scripts/merge_gds.py FORCE
	$(stamp)
$(zvc_top_DIR)/final.gds: $(zvc_top_DIR)/gds.sum
	$(PYTHON_EXE) scripts/merge_gds.py --def $(zvc_top_DIR)/final.def --platform $(PLATFORM_DIR) \
	  --block-lef $(SLICE_HANDOFF)/zvc_slice.lef --block-gds $(zvc_slice_DIR)/final.gds \
	  --output $@ > $(zvc_top_DIR)/logs/gds.log 2>&1 || (tail -20 $(zvc_top_DIR)/logs/gds.log; false)

# HAND-OFF VIEWS
# Each level hands off its GDS, abstract, timing views at three corners, netlist, SPEF and the
# constraints of each mode, all from the database that the ECO stage writes. Each corner's view is written in a
# session of its own, since with several corners loaded every view gets the slow clock-to-output.
# The top's views read the slices' views of the same corner.
HANDOFF_MODES_zvc_slice := func:constraints/zvc_slice_func.sdc,constraints/zvc_slice_func_signoff.sdc \
  shift:constraints/zvc_slice_shift.sdc capture:constraints/zvc_slice_capture.sdc
HANDOFF_MODES_zvc_top := func:constraints/zvc_top_func.sdc,constraints/zvc_top_func_signoff.sdc \
  shift:constraints/zvc_top_shift.sdc capture:constraints/zvc_top_capture.sdc

# $(call handoff_views,LEVEL,VIEWS): VIEWS are the slices' views that the level reads
define handoff_views
$(1)_HANDOFF := $$($(1)_DIR)/handoff
$(1)_HANDOFF_SETTINGS := $$($(1)_LATE_SETTINGS) $$($(1)_DIR)/final.spef $(2)

$$($(1)_HANDOFF)/lef.sum: $$($(1)_DIR)/7_eco.odb flow/$(1)/handoff_lef.tcl $$($(1)_HANDOFF_SETTINGS) FORCE
	$$(stamp)
$$($(1)_HANDOFF)/$(1).lef: $$($(1)_HANDOFF)/lef.sum
	$$(call pnr_stage,$(1),handoff_lef)

$$($(1)_HANDOFF)/sdc.sum: $$($(1)_DIR)/7_eco.odb flow/$(1)/handoff_sdc.tcl $$(wildcard constraints/$(1)_*.sdc) $$($(1)_HANDOFF_SETTINGS) FORCE
	$$(stamp)
$$($(1)_HANDOFF)/$(1)_func.sdc: export HANDOFF_MODES = $$(HANDOFF_MODES_$(1))
$$($(1)_HANDOFF)/$(1)_func.sdc: $$($(1)_HANDOFF)/sdc.sum
	$$(call pnr_stage,$(1),handoff_sdc)
$$($(1)_HANDOFF)/$(1)_shift.sdc $$($(1)_HANDOFF)/$(1)_capture.sdc: $$($(1)_HANDOFF)/$(1)_func.sdc ;

$$($(1)_HANDOFF)/$(1).gds: $$($(1)_DIR)/final.gds
	cp $$< $$@
$$($(1)_HANDOFF)/$(1).v: $$($(1)_DIR)/final.v
	cp $$< $$@
$$($(1)_HANDOFF)/$(1).spef: $$($(1)_DIR)/final.spef
	cp $$< $$@

$(1)_HANDOFF_FILES := $$(addprefix $$($(1)_HANDOFF)/$(1),.gds .lef .v .spef _slow.lib _typical.lib _fast.lib _func.sdc _shift.sdc _capture.sdc)
$(1)-handoff: $$($(1)_HANDOFF_FILES)
endef

$(eval $(call handoff_views,zvc_slice,))
$(eval $(call handoff_views,zvc_top,$(foreach corner,$(CORNERS),$(SLICE_HANDOFF)/zvc_slice_$(corner).lib)))

# One session for each corner's timing view.
define handoff_corner
$$($(1)_HANDOFF)/timing_$(2).sum: $$($(1)_DIR)/7_eco.odb flow/$(1)/handoff_lib.tcl $$($(1)_HANDOFF_SETTINGS) FORCE
	$$(stamp)
$$($(1)_HANDOFF)/$(1)_$(2).lib: $$($(1)_HANDOFF)/timing_$(2).sum
	$$(call pnr_stage,$(1),handoff_lib,$(2))
endef
$(foreach level,zvc_slice zvc_top,$(foreach corner,$(CORNERS),$(eval $(call handoff_corner,$(level),$(corner)))))

.PHONY: handoff
handoff: zvc_slice-handoff zvc_top-handoff
	$(MAKE) scan-description

include tools/late.mk
