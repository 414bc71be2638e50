# The rules below read the level's folder and settings, so this file is included after the stages
# of the levels are defined.
ifndef zvc_slice_SETTINGS
$(error flow/late.mk must be included after the stages of the levels)
endif

PYTHON_EXE ?= python3
SLICE_HANDOFF := $(zvc_slice_DIR)/handoff

# EXTRACTION
# OpenROAD extracts each routed DEF as sign-off does. $(call extract,LEVEL,DEF,SPEF,LEFS)
EXTRACT_SETTINGS := flow/common/extract.tcl
extract = mkdir -p $($(1)_DIR)/logs && PLATFORM_DIR=$(PLATFORM_DIR) EXTRACT_DEF=$($(1)_DIR)/$(2) \
  EXTRACT_SPEF=$($(1)_DIR)/$(3) EXTRACT_LEFS="$(4)" openroad -no_splash -no_init -threads $(PNR_THREADS) \
  -exit flow/common/extract.tcl > $($(1)_DIR)/logs/extract_$(basename $(2)).log 2>&1 \
  || (rm -f $($(1)_DIR)/$(3); tail -20 $($(1)_DIR)/logs/extract_$(basename $(2)).log; false)

# LATE STAGES OF ONE LEVEL
# $(call late_stages,LEVEL,VIEWS,LEFS): VIEWS are read by every late stage, LEFS by extraction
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
$$($(1)_DIR)/6_final.def: $$($(1)_DIR)/6_final.odb ;

$$($(1)_DIR)/6_extract.sum: $$($(1)_DIR)/6_final.def $$(EXTRACT_SETTINGS) $(3) FORCE
	$$(stamp)
$$($(1)_DIR)/6_final.spef: $$($(1)_DIR)/6_extract.sum
	$$(call extract,$(1),6_final.def,6_final.spef,$(3))

$$($(1)_DIR)/7_eco.sum: $$($(1)_DIR)/6_final.odb $$($(1)_DIR)/6_final.spef flow/$(1)/eco.tcl $$($(1)_LATE_SETTINGS) FORCE
	$$(stamp)
$$($(1)_DIR)/7_eco.odb: $$($(1)_DIR)/7_eco.sum
	$$(call pnr_stage,$(1),eco)
$$($(1)_DIR)/final.def $$($(1)_DIR)/final.v: $$($(1)_DIR)/7_eco.odb ;

$$($(1)_DIR)/final_extract.sum: $$($(1)_DIR)/final.def $$(EXTRACT_SETTINGS) $(3) FORCE
	$$(stamp)
$$($(1)_DIR)/final.spef: $$($(1)_DIR)/final_extract.sum
	$$(call extract,$(1),final.def,final.spef,$(3))

.PHONY: $(1)-cts $(1)-route $(1)-final $(1)-eco $(1)-gds $(1)-handoff
$(1)-cts: $$($(1)_DIR)/4_cts.odb
$(1)-route: $$($(1)_DIR)/5_route.odb
$(1)-final: $$($(1)_DIR)/6_final.odb
$(1)-eco: $$($(1)_DIR)/7_eco.odb
$(1)-gds: $$($(1)_DIR)/final.gds $$($(1)_DIR)/final.spef
endef

# The top repairs hold in the test modes in a stage of its own between the clock tree and routing.
zvc_slice_ROUTE_INPUT := $(zvc_slice_DIR)/4_cts.odb
zvc_top_ROUTE_INPUT := $(zvc_top_DIR)/4_scan_hold.odb

$(eval $(call late_stages,zvc_slice,))
$(eval $(call late_stages,zvc_top,$(SLICE_HANDOFF)/zvc_slice_slow.lib $(SLICE_HANDOFF)/zvc_slice_fast.lib,$(SLICE_HANDOFF)/zvc_slice.lef))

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

include tools/late.mk
