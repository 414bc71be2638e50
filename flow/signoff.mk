# SIGN-OFF OF BOTH LEVELS
# make signoff rebuilds both levels to GDS with their ECO stages, runs sign-off whole on every
# configuration of each level, the slice before the top so that the top's levels check reads the
# slice's result on the same GDS and RTL, and then runs the project's own checks on the final
# databases. It ends with one line for each item and fails on any miss that the pending files do
# not list. The parts are targets of their own, since the whole takes about nine hours, more than
# a working session: signoff-zvc_slice, signoff-zvc_top and signoff-own, run in that order.
SIGNOFF_DIR ?= build/signoff
# The top's timing audit takes about two hours in each of its three modes, and only with enough
# jobs does sign-off run the three side by side: at -j 3 they ran one after another, at -j 12
# the whole run took 139 minutes (run records "Time of the top's timing audit", closing-1).
SIGNOFF_JOBS ?= 12
# A configuration's first whole run has no row in runs/signoff.csv to compare its figures with,
# and fails the record check: give it SIGNOFF_FLAGS=--record and commit the file (closing-1).
SIGNOFF_FLAGS ?=
SIGNOFF_OWN := $(SIGNOFF_DIR)/own
SIGNOFF_LEVEL_RUNS_zvc_slice := zvc_slice zvc_slice_shift
SIGNOFF_LEVEL_RUNS_zvc_top := zvc_top zvc_top_shift

# $(call signoff_run,CONFIGURATION): one whole run, timed, with its verdict kept beside it
define signoff_run
	@mkdir -p $(SIGNOFF_DIR)/logs
	@echo "signoff run $(1) started $$(date -u +%FT%TZ)"
	start=$$(date +%s); signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$(1) \
	  > $(SIGNOFF_DIR)/logs/$(1).log 2>&1; status=$$?; \
	  echo "$(1): $$(tail -1 $(SIGNOFF_DIR)/logs/$(1).log), $$(( ($$(date +%s) - start) / 60 )) minutes" \
	  | tee $(SIGNOFF_DIR)/logs/$(1).verdict; test $$status -eq 0

endef

.PHONY: signoff signoff-zvc_slice signoff-zvc_top signoff-own
signoff:
	$(MAKE) signoff-zvc_slice
	$(MAKE) signoff-zvc_top
	$(MAKE) signoff-own

signoff-zvc_slice:
	$(MAKE) zvc_slice-gds zvc_slice-handoff
	$(foreach run,$(SIGNOFF_LEVEL_RUNS_zvc_slice),$(call signoff_run,$(run)))

signoff-zvc_top:
	$(MAKE) zvc_top-gds
	$(foreach run,$(SIGNOFF_LEVEL_RUNS_zvc_top),$(call signoff_run,$(run)))

# OWN CHECKS ON THE FINAL DATABASES
# Each check runs to its end whatever the others give, and leaves its exit status for the summary.
SIGNOFF_OWN_CHECKS := check-flat-timing check-scan-zvc_slice check-scan-zvc_top check-xprop \
  check-cells-zvc_slice check-cells-zvc_top check-floorplan check-top-floorplan check-bump-sources \
  check-scan-description correlate-zvc_slice correlate-zvc_top
SIGNOFF_OWN_VARS_check-scan-zvc_slice := SCAN_NETLIST=$(zvc_slice_DIR)/final.v SCAN_CHAINS=$(zvc_slice_DIR)/scan_chains.txt
SIGNOFF_OWN_VARS_check-scan-zvc_top := SCAN_TOP_NETLIST=$(zvc_top_DIR)/final.v SCAN_TOP_CHAINS=$(zvc_top_DIR)/scan_chains.txt \
  SCAN_TOP_SLICE=$(zvc_slice_DIR)/final.v SCAN_TOP_SLICE_CHAINS=$(zvc_slice_DIR)/scan_chains.txt
SIGNOFF_OWN_VARS_check-scan-description := SCAN_DESCRIPTION_LAYOUT_zvc_slice=$(zvc_slice_DIR)/final.def \
  SCAN_DESCRIPTION_LAYOUT_zvc_top=$(zvc_top_DIR)/final.def
SIGNOFF_OWN_VARS_correlate-zvc_slice := CORR_SIGNOFF=$(SIGNOFF_DIR)/zvc_slice
SIGNOFF_OWN_VARS_correlate-zvc_top := CORR_SIGNOFF=$(SIGNOFF_DIR)/zvc_top

# $(call own_check,TARGET)
define own_check
	$(MAKE) --no-print-directory $(1) $(SIGNOFF_OWN_VARS_$(1)) > $(SIGNOFF_OWN)/$(1).log 2>&1; \
	  echo $$? > $(SIGNOFF_OWN)/$(1).status; echo "$(1): exit status $$(cat $(SIGNOFF_OWN)/$(1).status)"

endef

signoff-own:
	@mkdir -p $(SIGNOFF_OWN)
	$(foreach check,$(SIGNOFF_OWN_CHECKS),$(call own_check,$(check)))
	python3 scripts/signoff_summary.py --pending signoff/pending tb/pending \
	  --runs $(foreach run,$(SIGNOFF_LEVEL_RUNS_zvc_slice) $(SIGNOFF_LEVEL_RUNS_zvc_top),$(run)=$(SIGNOFF_DIR)/$(run)) \
	  --checks $(foreach check,$(SIGNOFF_OWN_CHECKS),$(check)=$(SIGNOFF_OWN)/$(check).status)
