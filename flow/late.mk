# The rules below read the level's folder and settings, so this file is included after the stages
# of the levels are defined.
ifndef zvc_slice_SETTINGS
$(error flow/late.mk must be included after the stages of the levels)
endif

include tools/late.mk

PYTHON_EXE ?= python3

# LATE STAGES OF THE SLICE
zvc_slice_LATE_SETTINGS := $(zvc_slice_SETTINGS) constraints/scan_en_flow.sdc tools/late.mk

$(zvc_slice_DIR)/4_cts.sum: $(zvc_slice_DIR)/3_place.odb flow/zvc_slice/cts.tcl $(zvc_slice_LATE_SETTINGS) FORCE
	$(stamp)
$(zvc_slice_DIR)/4_cts.odb: $(zvc_slice_DIR)/4_cts.sum
	$(call pnr_stage,zvc_slice,cts)

$(zvc_slice_DIR)/5_route.sum: $(zvc_slice_DIR)/4_cts.odb flow/zvc_slice/route.tcl $(zvc_slice_LATE_SETTINGS) FORCE
	$(stamp)
$(zvc_slice_DIR)/5_route.odb: $(zvc_slice_DIR)/5_route.sum
	$(call pnr_stage,zvc_slice,route)

$(zvc_slice_DIR)/6_final.sum: $(zvc_slice_DIR)/5_route.odb flow/zvc_slice/final.tcl $(zvc_slice_LATE_SETTINGS) FORCE
	$(stamp)
$(zvc_slice_DIR)/6_final.odb: $(zvc_slice_DIR)/6_final.sum
	$(call pnr_stage,zvc_slice,final)
$(zvc_slice_DIR)/final.def $(zvc_slice_DIR)/final.v: $(zvc_slice_DIR)/6_final.odb ;

# GDS
# Cells are streamed as instances of the kit's layouts. The SRAMs have no layout and stay empty.
$(zvc_slice_DIR)/gds.sum: $(zvc_slice_DIR)/final.def scripts/merge_gds.py FORCE
	$(stamp)
$(zvc_slice_DIR)/final.gds: $(zvc_slice_DIR)/gds.sum
	$(PYTHON_EXE) scripts/merge_gds.py --def $(zvc_slice_DIR)/final.def --platform $(PLATFORM_DIR) \
	  --output $@ > $(zvc_slice_DIR)/logs/gds.log 2>&1 || (tail -20 $(zvc_slice_DIR)/logs/gds.log; false)

.PHONY: zvc_slice-cts zvc_slice-route zvc_slice-final zvc_slice-gds
zvc_slice-cts: $(zvc_slice_DIR)/4_cts.odb
zvc_slice-route: $(zvc_slice_DIR)/5_route.odb
zvc_slice-final: $(zvc_slice_DIR)/6_final.odb
zvc_slice-gds: $(zvc_slice_DIR)/final.gds
