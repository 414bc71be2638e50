ifndef zvc_top_DIR
$(error flow/checks.mk must be included after the folders of the levels are set)
endif

# CELL AND FLOORPLAN CHECKS
# The slice is checked on its final database once there is one, and on the placed one before.
zvc_slice_CHECK_DB ?= $(firstword $(wildcard $(zvc_slice_DIR)/7_eco.odb) $(zvc_slice_DIR)/3_place.odb)
zvc_top_CHECK_DB ?= $(firstword $(wildcard $(zvc_top_DIR)/7_eco.odb) $(zvc_top_DIR)/3_place.odb)
TOP_FLOORPLAN_DB ?= $(zvc_top_DIR)/3_place.odb

.PHONY: check-cells-zvc_slice check-cells-zvc_top check-top-floorplan
check-cells-zvc_slice: $(zvc_slice_CHECK_DB)
	CHECK_DB=$< $(call pnr_script,zvc_slice,scripts/check_cells.tcl)

check-cells-zvc_top: $(zvc_top_CHECK_DB)
	CHECK_DB=$< $(call pnr_script,zvc_top,scripts/check_cells.tcl)

check-top-floorplan: $(TOP_FLOORPLAN_DB)
	CHECK_DB=$< $(call pnr_script,zvc_top,scripts/check_top_floorplan.tcl)
