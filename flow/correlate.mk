# TIMING CORRELATION WITH SIGN-OFF
# The flow's endpoint slacks on a level's final database, timed as its ECO stage times them, against
# those of a sign-off run on the same layout: CORR_SIGNOFF names the run's folder. Each mode and
# corner is a session of its own.
CORR_MODES := func shift capture
CORR_CORNERS := slow fast
CORR_PATHS ?= 100
CORR_COUNT ?= 3000
# CORR_SIGNOFF_SDC=1 times the flow's database with the constraints that the sign-off run wrote out
# for each mode and corner in place of the project's, which leaves the timers as the only difference.
CORR_SIGNOFF_SDC ?=
CORR_CODE_slow := SS
CORR_CODE_fast := FF
CORR_SETTINGS_zvc_slice := signoff/zvc_slice_base.toml
CORR_SETTINGS_zvc_top := signoff/zvc_top_base.toml

# $(call correlation_piece,LEVEL,MODE,CORNER)
define correlation_piece
.PHONY: correlate-$(1)-$(2)-$(3)
correlate-$(1)-$(2)-$(3):
	@test -r $$($(1)_CORR_SPEF) || { echo "CORRELATE FAIL: $$($(1)_CORR_SPEF) is missing"; exit 1; }
	@mkdir -p $$($(1)_CORR_DIR)
	CORNER=$(3) CORR_MODE=$(2) CORR_OUT=$$($(1)_CORR_DIR)/$(2)_$(3).tsv CORR_SPEF=$$($(1)_CORR_SPEF) \
	  CORR_EFFECTIVE=$$(if $$(CORR_SIGNOFF_SDC),$$(CORR_SIGNOFF)/timing/$(2)/$$(CORR_CODE_$(3))/effective.sdc) \
	  CORR_COUNT=$(CORR_COUNT) CORR_SETTINGS=$(CORR_SETTINGS_$(1)) \
	  $$(call pnr_script,$(1),scripts/correlate.tcl) > $$($(1)_CORR_DIR)/$(2)_$(3).log 2>&1 \
	  || { tail -5 $$($(1)_CORR_DIR)/$(2)_$(3).log; exit 1; }
endef

# $(call correlation,LEVEL)
define correlation
$(1)_CORR_DIR ?= build/correlate/$(1)
$(1)_CORR_SPEF ?= $$($(1)_DIR)/final.spef
$(foreach mode,$(CORR_MODES),$(foreach corner,$(CORR_CORNERS),$(eval $(call correlation_piece,$(1),$(mode),$(corner)))))

.PHONY: correlate-$(1)
correlate-$(1): $(foreach mode,$(CORR_MODES),$(foreach corner,$(CORR_CORNERS),correlate-$(1)-$(mode)-$(corner)))
	@test -n "$$(CORR_SIGNOFF)" || { echo "CORRELATE FAIL: CORR_SIGNOFF names no sign-off run"; exit 1; }
	python3 scripts/correlate.py --signoff $$(CORR_SIGNOFF) --flow $$($(1)_CORR_DIR) --modes $(CORR_MODES) \
	  --corners $(CORR_CORNERS) --paths $(CORR_PATHS) > $$($(1)_CORR_DIR)/summary.txt; \
	  status=$$$$?; cat $$($(1)_CORR_DIR)/summary.txt; exit $$$$status
endef
$(eval $(call correlation,zvc_slice))
$(eval $(call correlation,zvc_top))

# The comparison must fail on a flow that is 3.5 ps off sign-off on one endpoint.
.PHONY: check-correlate-case
check-correlate-case:
	@if python3 scripts/correlate.py --signoff tests/cases/correlate/signoff --flow tests/cases/correlate/flow \
	  --modes func > build/correlate_case.log 2>&1; then echo "correlate case: passed, not caught"; exit 1; fi
	@grep -q '^CORRELATE FAIL: func slow max: 1 endpoints differ' build/correlate_case.log \
	  && echo "correlate case: $$(grep '^CORRELATE FAIL' build/correlate_case.log)"
