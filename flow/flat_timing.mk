# FLAT TIMING ACROSS THE HIERARCHY
# Both levels' final netlists and SPEF, every mode at the slow and the fast corner, one session
# each. FLAT_TOP_SPEF=none times a top that has no parasitics yet, and the summary says so.
FLAT_DIR ?= build/flat
FLAT_TOP_NETLIST ?= $(zvc_top_DIR)/final.v
FLAT_TOP_SPEF ?= $(zvc_top_DIR)/final.spef
FLAT_SLICE_NETLIST ?= $(zvc_slice_DIR)/final.v
FLAT_SLICE_SPEF ?= $(zvc_slice_DIR)/final.spef
FLAT_EXTRA_SDC ?=
FLAT_MODES ?= func shift capture
FLAT_CORNERS ?= slow fast
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

# The inputs are tested in the recipes and never named as prerequisites, so that a check can not
# start a stage of the flow that is running beside it.
define flat_inputs
	@for file in $(FLAT_TOP_NETLIST) $(filter-out none,$(FLAT_TOP_SPEF)) $(FLAT_SLICE_NETLIST) \
	  $(FLAT_SLICE_SPEF) $(FLAT_EXTRA_SDC); do \
	  test -r $$file || { echo "flat timing: missing input $$file"; exit 1; }; \
	done
endef

# $(call flat_run,MODE,CORNER,FOLDER): the sums of the inputs are kept beside the reports, because
# the flow may rewrite the inputs while the runs go on.
flat_run = mkdir -p $(3) && rm -f $(3)/summary.txt && \
  sha256sum $(wildcard $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF)) > $(3)/inputs.sha256 && \
  FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) FLAT_EXTRA_SDC="$(FLAT_EXTRA_SDC)" \
  $(call pnr_script,zvc_top,scripts/flat_timing.tcl) > $(3)/run.log 2>&1

# ONE MODE AT ONE CORNER
define flat_piece
.PHONY: flat-$(1)-$(2)
flat-$(1)-$(2):
	$$(flat_inputs)
	$$(call flat_run,$(1),$(2),$(FLAT_DIR)/$(1)_$(2)) || (tail -3 $(FLAT_DIR)/$(1)_$(2)/run.log; false)
	@tail -1 $(FLAT_DIR)/$(1)_$(2)/summary.txt
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_piece,$(mode),$(corner)))))

# EVERY MODE AND CORNER
# Every run goes ahead after another has failed, so that the summary covers them all. A run
# without a summary counts as failed.
.PHONY: check-flat-timing
check-flat-timing:
	$(flat_inputs)
	@rm -f $(FLAT_DIR)/summary.txt
	@for run in $(FLAT_RUNS); do \
	  $(MAKE) --no-print-directory flat-$$(echo $$run | tr _ -) || true; \
	done
	@mkdir -p $(FLAT_DIR); failed=""; \
	for run in $(FLAT_RUNS); do \
	  summary=$(FLAT_DIR)/$$run/summary.txt; \
	  if [ -s $$summary ]; then last=$$(tail -1 $$summary); else last="FLAT FAIL: no summary"; fi; \
	  { echo "$$run"; if [ -s $$summary ]; then sed 's/^/  /' $$summary; else echo "  no summary"; fi; } \
	    >> $(FLAT_DIR)/summary.txt; \
	  case "$$last" in "FLAT PASS"*) ;; *) failed="$$failed$${failed:+; }$$run $${last#FLAT FAIL: }";; esac; \
	done; \
	if [ -n "$$failed" ]; then echo "FLAT FAIL: $$failed"; else echo "FLAT PASS$(if $(filter none,$(FLAT_TOP_SPEF)), (top without parasitics))"; fi \
	  >> $(FLAT_DIR)/summary.txt; \
	tail -1 $(FLAT_DIR)/summary.txt; \
	test -z "$$failed"

# PLACED TOP
# Until the top is routed, its placed netlist stands in with FLAT_TOP_NETLIST=$(FLAT_DIR)/zvc_top_place.v
# and FLAT_TOP_SPEF=none. Its tap cells have no Liberty, so the copy leaves them out.
.PHONY: flat-placed-top
flat-placed-top:
	@test -r $(zvc_top_DIR)/3_place.v || { echo "flat timing: missing input $(zvc_top_DIR)/3_place.v"; exit 1; }
	mkdir -p $(FLAT_DIR)
	grep -v '^ *TAPCELL_ASAP7_75t_R ' $(zvc_top_DIR)/3_place.v > $(FLAT_DIR)/zvc_top_place.v
	sha256sum $(zvc_top_DIR)/3_place.v > $(FLAT_DIR)/zvc_top_place.v.source

# BAD INPUTS
# Each case is run in the functional mode at the slow corner and must fail for the reason given
# after it. Where the run without the case fails for that reason too, the case must make the
# figure behind it worse, or it is not counted as caught.
FLAT_CASES ?= tests/cases/flat/slice2_clock_late.sdc:spread tests/cases/flat/missing_port.sdc:constraint
FLAT_CASE_DIR := $(FLAT_DIR)/cases

# $(call flat_case_result,FOLDER): the last line of the run's summary, or a note that there is none
flat_case_result = $$(tail -1 $(1)/summary.txt 2>/dev/null || echo "no summary")

.PHONY: test-flat-timing
test-flat-timing:
	$(flat_inputs)
	@$(MAKE) --no-print-directory flat-case FLAT_EXTRA_SDC= FLAT_CASE=$(FLAT_CASE_DIR)/baseline > /dev/null 2>&1; \
	baseline=$(call flat_case_result,$(FLAT_CASE_DIR)/baseline); \
	echo "without a case: $$baseline"; \
	status=0; \
	for case in $(FLAT_CASES); do \
	  file=$${case%%:*}; reason=$${case#*:}; folder=$(FLAT_CASE_DIR)/$$(basename $$file .sdc); \
	  $(MAKE) --no-print-directory flat-case FLAT_EXTRA_SDC=$$file FLAT_CASE=$$folder > /dev/null 2>&1 && result=pass || result=fail; \
	  last=$(call flat_case_result,$$folder); \
	  before=$$(echo "$$baseline" | grep -o "$$reason [0-9.]*" | grep -o "[0-9.]*$$"); \
	  after=$$(echo "$$last" | grep -o "$$reason [0-9.]*" | grep -o "[0-9.]*$$"); \
	  if [ $$result = fail ] && echo "$$last" | grep -q "^FLAT FAIL:.*$$reason" && \
	     { [ -z "$$before" ] || awk "BEGIN { exit !($${after:-0} > $$before) }"; }; then \
	    echo "caught $$file: $$last"; \
	  else echo "not caught $$file: $$last"; status=1; fi; \
	done; \
	folder=$(FLAT_CASE_DIR)/missing_spef; \
	$(MAKE) --no-print-directory flat-case FLAT_SLICE_SPEF=$(FLAT_CASE_DIR)/absent.spef FLAT_CASE=$$folder > /dev/null 2>&1 && result=pass || result=fail; \
	last=$(call flat_case_result,$$folder); \
	if [ $$result = fail ] && echo "$$last" | grep -q "^FLAT FAIL: missing input"; then echo "caught an absent SPEF: $$last"; \
	else echo "not caught an absent SPEF: $$last"; status=1; fi; \
	exit $$status

# The script itself must refuse a missing input, so this run skips the test of the inputs above.
.PHONY: flat-case
flat-case:
	$(call flat_run,func,slow,$(FLAT_CASE))
