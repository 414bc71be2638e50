# SCAN CHAIN DESCRIPTION
# The hand-off views are made from the chain file that placement writes. The chain file is read,
# never made here, so that these targets cannot start a flow stage.
SCAN_DESCRIPTION_LEVELS ?= zvc_slice zvc_top
SCAN_DESCRIPTION_DIR := build/scan_description

.PHONY: scan-description
scan-description: scripts/scan_description.py
	$(foreach level,$(SCAN_DESCRIPTION_LEVELS),python3 scripts/scan_description.py $(level) \
	  --chains $($(level)_DIR)/scan_chains.txt $(if $(filter zvc_top,$(level)),--slice-chains $(zvc_slice_DIR)/scan_chains.txt) \
	  --output-dir $($(level)_DIR)/handoff &&) true

# CHECK AGAINST THE LAYOUT
# A fresh description is written to the check's own folder, spliced into a copy of the level's DEF
# and read back by the layout tool, which fails on any flop or pin that the layout lacks. Each
# chain is then traced through the layout's nets from its scan input to its scan output.
# SCAN_DESCRIPTION_CHAINS_<level> and SCAN_DESCRIPTION_LAYOUT_<level> point the check elsewhere.
SCAN_DESCRIPTION_CHAINS_zvc_slice ?= $(zvc_slice_DIR)/scan_chains.txt
SCAN_DESCRIPTION_CHAINS_zvc_top ?= $(zvc_top_DIR)/scan_chains.txt
SCAN_DESCRIPTION_LAYOUT_zvc_slice ?= $(zvc_slice_DIR)/3_place.def
SCAN_DESCRIPTION_LAYOUT_zvc_top ?= $(zvc_top_DIR)/3_place.def
SCAN_DESCRIPTION_OUT ?= $(SCAN_DESCRIPTION_DIR)

define scan_description_check
	@test -f $(SCAN_DESCRIPTION_LAYOUT_$(1)) || { echo "SCAN DESCRIPTION FAIL: $(SCAN_DESCRIPTION_LAYOUT_$(1)) is missing"; exit 1; }
	python3 scripts/scan_description.py $(1) --chains $(SCAN_DESCRIPTION_CHAINS_$(1)) \
	  $(if $(filter zvc_top,$(1)),--slice-chains $(SCAN_DESCRIPTION_CHAINS_zvc_slice)) --output-dir $(SCAN_DESCRIPTION_OUT)/$(1)
	sed '/^END DESIGN/d' $(SCAN_DESCRIPTION_LAYOUT_$(1)) > $(SCAN_DESCRIPTION_OUT)/$(1)/layout_scan.def
	sed -n '/^SCANCHAINS/,/^END SCANCHAINS/p' $(SCAN_DESCRIPTION_OUT)/$(1)/$(1)_scan.def >> $(SCAN_DESCRIPTION_OUT)/$(1)/layout_scan.def
	echo "END DESIGN" >> $(SCAN_DESCRIPTION_OUT)/$(1)/layout_scan.def
	SCAN_LAYOUT=$(SCAN_DESCRIPTION_OUT)/$(1)/layout_scan.def SCAN_DEF=$(SCAN_DESCRIPTION_OUT)/$(1)/$(1)_scan.def \
	  $(call pnr_script,$(1),tests/scan/zvc_scan_description_check.tcl) > $(SCAN_DESCRIPTION_OUT)/$(1)/check.log 2>&1; \
	  grep '^SCAN DESCRIPTION' $(SCAN_DESCRIPTION_OUT)/$(1)/check.log; grep -q '^SCAN DESCRIPTION PASS' $(SCAN_DESCRIPTION_OUT)/$(1)/check.log

endef

.PHONY: check-scan-description
check-scan-description: PNR_THREADS = $(SIMS_THREADS)
check-scan-description: scripts/scan_description.py tests/scan/zvc_scan_description_check.tcl
	$(foreach level,$(SCAN_DESCRIPTION_LEVELS),$(call scan_description_check,$(level)))

# BAD INPUTS
# Each hand-written chain file in tests/cases/scan/ must stop the generator with its own message. The
# chain file with two flops swapped, made from the top's by the shift check's case, must fail the
# check against the layout with a mismatch, not with a crash. The constraints in
# tests/cases/handoff/scan_mode_capture/ let scan_mode fall to 0 in capture, which the generator
# must refuse.
SCAN_DESCRIPTION_CASES := $(wildcard tests/cases/scan/description_*.txt)

.PHONY: check-scan-description-cases
check-scan-description-cases: scripts/scan_description.py
	@mkdir -p $(SCAN_DESCRIPTION_DIR); for case in $(SCAN_DESCRIPTION_CASES); do \
	  if python3 scripts/scan_description.py zvc_top --chains $$case --slice-chains $(zvc_slice_DIR)/scan_chains.txt \
	    --output-dir $(SCAN_DESCRIPTION_DIR)/cases \
	    > $(SCAN_DESCRIPTION_DIR)/case.log 2>&1; then echo "$$case: passed, not caught"; exit 1; fi; \
	  grep -q '^scan description: ' $(SCAN_DESCRIPTION_DIR)/case.log || { echo "$$case: stopped without a message"; exit 1; }; \
	  echo "$$case: $$(tail -1 $(SCAN_DESCRIPTION_DIR)/case.log)"; done
	mkdir -p $(SCAN_DESCRIPTION_DIR)/swapped_flops
	python3 tests/scan/zvc_scan_mutate.py --case tests/cases/scan/swapped_flops.case --netlist /dev/null \
	  --chains $(zvc_top_DIR)/scan_chains.txt --output-dir $(SCAN_DESCRIPTION_DIR)/swapped_flops
	@if $(MAKE) --no-print-directory check-scan-description SCAN_DESCRIPTION_LEVELS=zvc_top \
	  SCAN_DESCRIPTION_CHAINS_zvc_top=$(SCAN_DESCRIPTION_DIR)/swapped_flops/scan_chains.txt \
	  SCAN_DESCRIPTION_OUT=$(SCAN_DESCRIPTION_DIR)/swapped_flops; then \
	  echo "swapped_flops: passed, not caught"; exit 1; fi
	@grep -q '^SCAN DESCRIPTION FAIL' $(SCAN_DESCRIPTION_DIR)/swapped_flops/zvc_top/check.log \
	  || { echo "swapped_flops: no SCAN DESCRIPTION FAIL line"; exit 1; }
	@if python3 scripts/scan_description.py zvc_top --chains $(zvc_top_DIR)/scan_chains.txt \
	  --slice-chains $(zvc_slice_DIR)/scan_chains.txt --constraints tests/cases/handoff/scan_mode_capture \
	  --output-dir $(SCAN_DESCRIPTION_DIR)/cases > $(SCAN_DESCRIPTION_DIR)/case.log 2>&1; then \
	  echo "scan_mode_capture: passed, not caught"; exit 1; fi; \
	  grep -q '^scan description: .*scan_mode is held at 0' $(SCAN_DESCRIPTION_DIR)/case.log \
	  || { echo "scan_mode_capture: stopped without its message"; exit 1; }; \
	  echo "scan_mode_capture: $$(tail -1 $(SCAN_DESCRIPTION_DIR)/case.log)"
