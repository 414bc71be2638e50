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

# BUMP SOURCES
# The top's sign-off reads its bump feed points from a committed file, which must match the bump
# table of the power grid stage.
.PHONY: check-bump-sources
check-bump-sources: $(zvc_top_DIR)/2_pdn.odb scripts/bump_sources.py
	python3 scripts/bump_sources.py $(zvc_top_DIR)/bumps.txt $(zvc_top_DIR)/bump_sources.toml
	cmp $(zvc_top_DIR)/bump_sources.toml signoff/zvc_top_bumps.toml || \
	  { echo "signoff/zvc_top_bumps.toml is out of date: copy $(zvc_top_DIR)/bump_sources.toml over it"; false; }
