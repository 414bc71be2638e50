ifndef zvc_top_LATE_SETTINGS
$(error flow/handoff.mk must be included after flow/late.mk)
endif

# HAND-OFF VIEWS
# Each level hands off its GDS, abstract, netlist, the constraints of each mode, and timing views
# and SPEF at three corners, all from the database that the ECO stage writes. Each timing view is
# written in a session of its own, since with several corners loaded every view gets the slow
# clock-to-output. The top's views read the slices' views of the same mode and corner.
HANDOFF_MODES_zvc_slice := func:constraints/zvc_slice_func.sdc,constraints/zvc_slice_func_signoff.sdc \
  shift:constraints/zvc_slice_shift.sdc capture:constraints/zvc_slice_capture.sdc
HANDOFF_MODES_zvc_top := func:constraints/zvc_top_func.sdc,constraints/zvc_top_func_signoff.sdc \
  shift:constraints/zvc_top_shift.sdc capture:constraints/zvc_top_capture.sdc
TEST_MODES := shift capture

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
	mkdir -p $$(@D)
	cp $$< $$@
$$($(1)_HANDOFF)/$(1).v: $$($(1)_DIR)/final.v
	mkdir -p $$(@D)
	cp $$< $$@
$$($(1)_HANDOFF)/$(1).spef: $$($(1)_DIR)/final.spef
	mkdir -p $$(@D)
	cp $$< $$@

# The kit's extraction rules hold one model, so each corner's SPEF is a copy of the final
# extraction, as is the SPEF without a corner in its name.
$$(foreach corner,$$(CORNERS),$$($(1)_HANDOFF)/$(1)_$$(corner).spef): $$($(1)_DIR)/final.spef
	mkdir -p $$(@D)
	cp $$< $$@

$(1)_HANDOFF_FILES := $$(addprefix $$($(1)_HANDOFF)/$(1),.gds .lef .v .spef _func.sdc _shift.sdc _capture.sdc \
  $$(foreach corner,$$(CORNERS),_$$(corner).lib _$$(corner).spef $$(foreach mode,$$(TEST_MODES),_$$(mode)_$$(corner).lib)))
$(1)-handoff: $$($(1)_HANDOFF_FILES)
endef

$(eval $(call handoff_views,zvc_slice,))
$(eval $(call handoff_views,zvc_top,$(foreach corner,$(CORNERS),$(SLICE_HANDOFF)/zvc_slice_$(corner).lib)))

# FUNCTIONAL TIMING VIEWS
# The top's flow and sign-off read these, so their inputs and command stay as they are.
define handoff_corner
$$($(1)_HANDOFF)/timing_$(2).sum: $$($(1)_DIR)/7_eco.odb flow/$(1)/handoff_lib.tcl $$($(1)_HANDOFF_SETTINGS) FORCE
	$$(stamp)
$$($(1)_HANDOFF)/$(1)_$(2).lib: $$($(1)_HANDOFF)/timing_$(2).sum
	$$(call pnr_stage,$(1),handoff_lib,$(2))
endef
$(foreach level,zvc_slice zvc_top,$(foreach corner,$(CORNERS),$(eval $(call handoff_corner,$(level),$(corner)))))

# TEST-MODE TIMING VIEWS
# $(call handoff_test_corner,LEVEL,MODE,CORNER,VIEWS): VIEWS are the slices' views of the mode
define handoff_test_corner
$$($(1)_HANDOFF)/timing_$(2)_$(3).sum: $$($(1)_DIR)/7_eco.odb flow/$(1)/handoff_$(2)_lib.tcl flow/$(1)/handoff_test_lib.tcl \
  $$(wildcard constraints/$(1)_*.sdc) $$($(1)_HANDOFF_SETTINGS) $(4) FORCE
	$$(stamp)
$$($(1)_HANDOFF)/$(1)_$(2)_$(3).lib: $$($(1)_HANDOFF)/timing_$(2)_$(3).sum
	$$(call pnr_stage,$(1),handoff_$(2)_lib,$(3))
endef
$(foreach mode,$(TEST_MODES),$(foreach corner,$(CORNERS),\
  $(eval $(call handoff_test_corner,zvc_slice,$(mode),$(corner),))\
  $(eval $(call handoff_test_corner,zvc_top,$(mode),$(corner),$(SLICE_HANDOFF)/zvc_slice_$(mode)_$(corner).lib))))

include tools/handoff.mk

.PHONY: handoff
handoff: zvc_slice-handoff zvc_top-handoff
	$(MAKE) scan-description

# READ-BACK OF THE VIEWS
# Every view of a level is read once: the abstract against each timing view (pin names and
# directions), each timing view in the timer, the GDS against the abstract's outline, each corner's
# SPEF on the netlist (every net with a wire annotated) and each mode's SDC on the netlist. The
# views are read, never named as prerequisites, so that a check cannot start a flow stage.
HANDOFF_CHECK_DIR ?= build/handoff_check

.PHONY: check-handoff check-handoff-zvc_slice check-handoff-zvc_top
check-handoff-zvc_slice:
	$(PYTHON_EXE) scripts/handoff_check.py level zvc_slice --views $(zvc_slice_HANDOFF) --platform $(PLATFORM_DIR) \
	  --work $(HANDOFF_CHECK_DIR)

check-handoff-zvc_top:
	$(PYTHON_EXE) scripts/handoff_check.py level zvc_top --views $(zvc_top_HANDOFF) --slice-views $(zvc_slice_HANDOFF) \
	  --platform $(PLATFORM_DIR) --work $(HANDOFF_CHECK_DIR)

# Both levels are read even when the first fails.
check-handoff:
	@status=0; for level in zvc_slice zvc_top; do $(MAKE) --no-print-directory check-handoff-$$level || status=1; done; \
	  exit $$status

# BAD INPUTS
# Each case must fail its check with the reason given after it, and the matching good input must pass.
# The IR case is a small sign-off run whose VDD report gives another worst drop than its voltages.
HANDOFF_CASES := tests/cases/handoff
HANDOFF_CASE_LIB := $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

.PHONY: check-handoff-cases
check-handoff-cases:
	@mkdir -p $(HANDOFF_CHECK_DIR)/cases; status=0; \
	run() { name=$$1; shift; $(PYTHON_EXE) scripts/handoff_check.py "$$@" > $(HANDOFF_CHECK_DIR)/cases/$$name.log 2>&1; }; \
	expect() { name=$$1; reason=$$2; \
	  if grep -q "^  FAIL .*$$reason" $(HANDOFF_CHECK_DIR)/cases/$$name.log && grep -q '^HANDOFF FAIL' $(HANDOFF_CHECK_DIR)/cases/$$name.log; \
	  then echo "caught $$name: $$(grep -m1 '^  FAIL' $(HANDOFF_CHECK_DIR)/cases/$$name.log | sed 's/^  FAIL  //')"; \
	  else echo "not caught $$name: $$(tail -1 $(HANDOFF_CHECK_DIR)/cases/$$name.log)"; status=1; fi; }; \
	run good_pins pins --cell zvc_case --lef $(HANDOFF_CASES)/zvc_case.lef --lib $(HANDOFF_CASES)/good.lib \
	  || { echo "good.lib fails the pin check"; status=1; }; \
	run missing_pin pins --cell zvc_case --lef $(HANDOFF_CASES)/zvc_case.lef --lib $(HANDOFF_CASES)/missing_pin.lib; \
	expect missing_pin 'scan_en is in the abstract only'; \
	run wrong_direction pins --cell zvc_case --lef $(HANDOFF_CASES)/zvc_case.lef --lib $(HANDOFF_CASES)/wrong_direction.lib; \
	expect wrong_direction 'scan_en is input in the abstract and output in the timing view'; \
	run good_load load --cell zvc_case --lib $(HANDOFF_CASES)/good.lib --work $(HANDOFF_CHECK_DIR)/cases/good_load \
	  || { echo "good.lib does not load"; status=1; }; \
	run unclosed_group load --cell zvc_case --lib $(HANDOFF_CASES)/unclosed_group.lib --work $(HANDOFF_CHECK_DIR)/cases/unclosed_group; \
	expect unclosed_group 'does not load in the timer'; \
	run good_spef spef --top zvc_case --netlist $(HANDOFF_CASES)/zvc_case.v --spef $(HANDOFF_CASES)/good.spef \
	  --lib $(HANDOFF_CASE_LIB) --work $(HANDOFF_CHECK_DIR)/cases/good_spef || { echo "good.spef fails"; status=1; }; \
	run missing_net spef --top zvc_case --netlist $(HANDOFF_CASES)/zvc_case.v --spef $(HANDOFF_CASES)/missing_net.spef \
	  --lib $(HANDOFF_CASE_LIB) --work $(HANDOFF_CHECK_DIR)/cases/missing_net; \
	expect missing_net 'nets not annotated 1 '; \
	log=$(HANDOFF_CHECK_DIR)/cases/ir_report_mismatch.log; \
	if $(IR_MAP_PYTHON) scripts/ir_map.py --run-dir $(HANDOFF_CASES)/ir_report_mismatch --run-name case --level zvc_slice \
	  --mode func --output $(HANDOFF_CHECK_DIR)/cases/ir_report_mismatch.png > $$log 2>&1; then \
	  echo "not caught ir_report_mismatch: drawn"; status=1; \
	elif grep -q '^ir map: VDD: worst drop .* in the report' $$log; then echo "caught ir_report_mismatch: $$(tail -1 $$log)"; \
	else echo "not caught ir_report_mismatch: $$(tail -1 $$log)"; status=1; fi; \
	exit $$status

# IR MAPS
# Pictures of the static drop that sign-off's IR step wrote, one for each level and mode, with the
# run's name in the title. They are committed beside the run records.
IR_RUNS_DIR ?= build/signoff
IR_RUN_zvc_slice_func ?= zvc_slice
IR_RUN_zvc_slice_shift ?= zvc_slice_shift
IR_RUN_zvc_top_func ?= zvc_top
IR_RUN_zvc_top_shift ?= zvc_top_shift
# The names of the runs in the records, for the titles
IR_NAME_zvc_slice_func ?= closing-3
IR_NAME_zvc_slice_shift ?= closing-3
IR_NAME_zvc_top_func ?= closing-3
IR_NAME_zvc_top_shift ?= closing-3
# The system's Python is the one that Debian's python3-matplotlib serves.
IR_MAP_PYTHON ?= /usr/bin/python3
IR_MAP_DIR ?= runs

# $(call ir_map,LEVEL,MODE,PICTURE)
ir_map = $(IR_MAP_PYTHON) scripts/ir_map.py --run-dir $(IR_RUNS_DIR)/$(IR_RUN_$(1)_$(2)) --run-name $(IR_NAME_$(1)_$(2)) \
  --level $(1) --mode $(2) $(if $(filter zvc_top,$(1)),--bumps signoff/zvc_top_bumps.toml \
  --block-lef $(zvc_slice_HANDOFF)/zvc_slice.lef) --output $(IR_MAP_DIR)/$(3)

.PHONY: ir-maps
ir-maps:
	@mkdir -p $(IR_MAP_DIR)
	$(call ir_map,zvc_slice,func,ir_slice_func.png)
	$(call ir_map,zvc_slice,shift,ir_slice_shift.png)
	$(call ir_map,zvc_top,func,ir_top_func.png)
	$(call ir_map,zvc_top,shift,ir_top_shift.png)
