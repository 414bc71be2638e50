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

# A copy of the database with one bank raised out of its stack must fail the gap rule, and no
# other rule, or the case does not count as caught.
TOP_FLOORPLAN_CASE_DIR ?= build/floorplan_cases

.PHONY: check-top-floorplan-cases
check-top-floorplan-cases: $(TOP_FLOORPLAN_DB) tests/cases/floorplan/raised_bank.tcl scripts/check_top_floorplan.tcl
	mkdir -p $(TOP_FLOORPLAN_CASE_DIR)
	CASE_SOURCE_DB=$< CASE_DB=$(TOP_FLOORPLAN_CASE_DIR)/raised_bank.odb \
	  $(call pnr_script,zvc_top,tests/cases/floorplan/raised_bank.tcl) > $(TOP_FLOORPLAN_CASE_DIR)/raised_bank_edit.log 2>&1 \
	  || { tail -5 $(TOP_FLOORPLAN_CASE_DIR)/raised_bank_edit.log; false; }
	@if $(MAKE) --no-print-directory check-top-floorplan TOP_FLOORPLAN_DB=$(TOP_FLOORPLAN_CASE_DIR)/raised_bank.odb \
	  > $(TOP_FLOORPLAN_CASE_DIR)/raised_bank.log 2>&1; then echo "raised_bank: passed, not caught"; exit 1; fi
	@grep -q '^1 checks failed' $(TOP_FLOORPLAN_CASE_DIR)/raised_bank.log \
	  && grep '^FAIL west stack of 4 banks .* gaps at most' $(TOP_FLOORPLAN_CASE_DIR)/raised_bank.log \
	  || { grep -E '^(FAIL|Error)|checks failed' $(TOP_FLOORPLAN_CASE_DIR)/raised_bank.log; echo "raised_bank: not the gap failure alone"; exit 1; }

# BUMP SOURCES
# The top's sign-off reads its bump feed points from a committed file, which must match the bump
# table of the power grid stage.
.PHONY: check-bump-sources
check-bump-sources: $(zvc_top_DIR)/2_pdn.odb scripts/bump_sources.py
	python3 scripts/bump_sources.py $(zvc_top_DIR)/bumps.txt $(zvc_top_DIR)/bump_sources.toml
	cmp $(zvc_top_DIR)/bump_sources.toml signoff/zvc_top_bumps.toml || \
	  { echo "signoff/zvc_top_bumps.toml is out of date: copy $(zvc_top_DIR)/bump_sources.toml over it"; false; }

# A copy of the top's database with delay cells added under the test-mode hold stage's names, to
# 11% of the cell area, must fail the hold-cell rule, and no other rule.
CELLS_CASE_DIR ?= build/cells_cases

.PHONY: check-cells-cases
check-cells-cases: $(zvc_top_CHECK_DB) tests/cases/cells/added_hold.tcl scripts/check_cells.tcl
	mkdir -p $(CELLS_CASE_DIR)
	CASE_SOURCE_DB=$< CASE_DB=$(CELLS_CASE_DIR)/added_hold.odb \
	  $(call pnr_script,zvc_top,tests/cases/cells/added_hold.tcl) > $(CELLS_CASE_DIR)/added_hold_edit.log 2>&1 \
	  || { tail -5 $(CELLS_CASE_DIR)/added_hold_edit.log; false; }
	@if $(MAKE) --no-print-directory check-cells-zvc_top zvc_top_CHECK_DB=$(CELLS_CASE_DIR)/added_hold.odb \
	  > $(CELLS_CASE_DIR)/added_hold.log 2>&1; then echo "added_hold: passed, not caught"; exit 1; fi
	@grep -q '^1 checks failed' $(CELLS_CASE_DIR)/added_hold.log \
	  && grep '^FAIL [0-9]* hold cells, .* of the cell area, under 10%' $(CELLS_CASE_DIR)/added_hold.log \
	  || { grep -E '^(FAIL|Error)|checks failed' $(CELLS_CASE_DIR)/added_hold.log; echo "added_hold: not the hold-cell failure alone"; exit 1; }
