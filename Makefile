PNR_THREADS ?= 4
PNR_SEED ?= 1
export PNR_THREADS PNR_SEED
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

include tools/tools.mk
include tools/pnr.mk
include tools/sims.mk
include tools/scan.mk
include model/model.mk

zvc_slice_DIR ?= build/zvc_slice
zvc_top_DIR ?= build/zvc_top
zvc_slice_SDC := constraints/zvc_slice_func.sdc
zvc_top_SDC := constraints/zvc_top_func.sdc
COMMON_TCL := $(wildcard flow/common/*.tcl) tools/pnr_stage.tcl tools/timer.tcl tools/pnr.mk

.PHONY: all synth floorplan scan-swap pdn place views picture final-picture check-floorplan ci FORCE
all: place views

# CONTENT STAMPS
# build/ outlives the checkout, so stages follow the content of their inputs, not their dates. A
# stamp holds the sums of a stage's inputs and settings, and is rewritten only when they change.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "seed $(PNR_SEED)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# STAGES OF ONE LEVEL
# $(call level_stages,LEVEL,VIEWS): VIEWS are read by every stage
define level_stages
$(1)_SETTINGS := flow/$(1)/config.tcl $$(COMMON_TCL) $$($(1)_SDC) constraints/scan_en_flow.sdc $(2)

$$($(1)_DIR)/2_floorplan.sum: $$($(1)_DIR)/synth.v flow/$(1)/floorplan.tcl $$($(1)_SETTINGS) FORCE
	$$(stamp)
$$($(1)_DIR)/2_floorplan.odb: $$($(1)_DIR)/2_floorplan.sum
	$$(call pnr_stage,$(1),floorplan)

$$($(1)_DIR)/2_scan.sum: $$($(1)_DIR)/2_floorplan.odb flow/$(1)/scan_swap.tcl $$($(1)_SETTINGS) FORCE
	$$(stamp)
$$($(1)_DIR)/2_scan.odb: $$($(1)_DIR)/2_scan.sum
	$$(call pnr_stage,$(1),scan_swap)

$$($(1)_DIR)/2_pdn.sum: $$($(1)_DIR)/2_scan.odb flow/$(1)/pdn.tcl $$($(1)_SETTINGS) FORCE
	$$(stamp)
$$($(1)_DIR)/2_pdn.odb: $$($(1)_DIR)/2_pdn.sum
	$$(call pnr_stage,$(1),pdn)

$$($(1)_DIR)/3_place.sum: $$($(1)_DIR)/2_pdn.odb flow/$(1)/place.tcl $$($(1)_SETTINGS) FORCE
	$$(stamp)
$$($(1)_DIR)/3_place.odb: $$($(1)_DIR)/3_place.sum
	$$(call pnr_stage,$(1),place)

.PHONY: $(1)-synth $(1)-floorplan $(1)-scan-swap $(1)-pdn $(1)-place
$(1)-synth: $$($(1)_DIR)/synth.v
$(1)-floorplan: $$($(1)_DIR)/2_floorplan.odb
$(1)-scan-swap: $$($(1)_DIR)/2_scan.odb
$(1)-pdn: $$($(1)_DIR)/2_pdn.odb
$(1)-place: $$($(1)_DIR)/3_place.odb
endef

$(eval $(call level_stages,zvc_slice,))
$(eval $(call level_stages,zvc_top,$(zvc_slice_DIR)/zvc_slice.lef $(zvc_slice_DIR)/zvc_slice_slow.lib))

# SLICE VIEWS FOR THE TOP
$(zvc_slice_DIR)/abstract.sum: $(zvc_slice_DIR)/3_place.odb flow/zvc_slice/abstract.tcl $(zvc_slice_SETTINGS) FORCE
	$(stamp)
$(zvc_slice_DIR)/zvc_slice.lef: $(zvc_slice_DIR)/abstract.sum
	$(call pnr_stage,zvc_slice,abstract)

# One session for each corner's timing view.
define corner_view
$(zvc_slice_DIR)/timing_$(1).sum: $(zvc_slice_DIR)/3_place.odb flow/zvc_slice/timing_view.tcl $(zvc_slice_SETTINGS) FORCE
	$$(stamp)
$(zvc_slice_DIR)/zvc_slice_$(1).lib: $(zvc_slice_DIR)/timing_$(1).sum
	$$(call pnr_stage,zvc_slice,timing_view,$(1))
endef
CORNERS := slow typical fast
$(foreach corner,$(CORNERS),$(eval $(call corner_view,$(corner))))
SLICE_VIEWS := $(zvc_slice_DIR)/zvc_slice.lef $(foreach corner,$(CORNERS),$(zvc_slice_DIR)/zvc_slice_$(corner).lib)

.PHONY: zvc_slice-abstract zvc_slice-views
zvc_slice-abstract: $(zvc_slice_DIR)/zvc_slice.lef
zvc_slice-views: $(SLICE_VIEWS)

synth: zvc_slice-synth zvc_top-synth
floorplan: zvc_slice-floorplan zvc_top-floorplan
scan-swap: zvc_slice-scan-swap zvc_top-scan-swap
pdn: zvc_slice-pdn zvc_top-pdn
place: zvc_slice-place zvc_top-place
views: zvc_slice-views

# CHECKS
check-floorplan: $(zvc_slice_DIR)/3_place.odb
	$(call pnr_script,zvc_slice,scripts/check_floorplan.tcl)

# CI
# The bench of each level runs with its coverage and mutants from the start; the slice's lane of
# them then runs the bench again at 32 lanes (bench-lanes). Beside them the slice
# is placed, and two lanes follow. In one the slice is checked, proved against the RTL and held to
# its constraints. In the other its views and the top's synthesis lead to the top's early sign-off.
# Make runs four steps at a time, so each lane has one step running. After a failure it starts no
# further step and waits for those running, and the run fails.
#
# Of the machine's 15 cores each bench run takes CI_RTL_JOBS, the slice's lane CI_SLICE_THREADS and
# the top's lane CI_TOP_THREADS. Placement runs before both lanes and takes their share. The slice's
# early sign-off is the longest step of the lanes, so its lane has the larger share.
CI_DIR ?= build/ci
CI_LOGS := $(CI_DIR)/logs
CI_RTL_JOBS ?= 5
CI_SLICE_THREADS ?= 3
CI_TOP_THREADS ?= 2
CI_PLACE_THREADS = $(shell expr $(CI_SLICE_THREADS) + $(CI_TOP_THREADS))
CI_RTL_CHECKS := lock,design,bench,coverage,mutants
CI_PLACED := -o $(zvc_slice_DIR)/3_place.odb

# $(call ci_step,NAME,COMMAND): the step's output goes to $(CI_LOGS)/NAME.log, which is printed if
# the step fails
ci_step = @mkdir -p $(CI_LOGS) && start=$$(date +%s) && echo "ci: $(1) started" && \
  if { $(2); } > $(CI_LOGS)/$(1).log 2>&1; then echo "ci: $(1) passed in $$(($$(date +%s) - start)) s"; \
  else echo "ci: $(1) failed after $$(($$(date +%s) - start)) s, $(CI_LOGS)/$(1).log:"; cat $(CI_LOGS)/$(1).log; exit 1; fi

.PHONY: ci ci-slice-rtl ci-bench-lanes ci-top-rtl ci-slice-place ci-check-floorplan ci-equiv ci-slice-early ci-views ci-top-early
ci:
	rm -rf $(CI_LOGS)
	$(MAKE) --no-print-directory -j 4 ci-top-early ci-slice-early ci-bench-lanes ci-top-rtl

ci-slice-rtl:
	$(call ci_step,slice-rtl,signoff run signoff/zvc_slice.toml --only $(CI_RTL_CHECKS) -j $(CI_RTL_JOBS) --out $(CI_DIR)/zvc_slice)

ci-bench-lanes: ci-slice-rtl
	$(call ci_step,bench-lanes,$(MAKE) bench-lanes bench-lanes-cases SIMS_THREADS=$(CI_RTL_JOBS))

ci-top-rtl:
	$(call ci_step,top-rtl,signoff run signoff/zvc_top.toml --only $(CI_RTL_CHECKS) -j $(CI_RTL_JOBS) --out $(CI_DIR)/zvc_top)

ci-slice-place:
	$(call ci_step,slice-place,$(MAKE) zvc_slice-place PNR_THREADS=$(CI_PLACE_THREADS) SYNTH_THREADS=$(CI_PLACE_THREADS))

# Later steps take the placed slice as it is, so that two of them never rewrite its stage sums at
# once.
ci-check-floorplan: ci-slice-place
	$(call ci_step,check-floorplan,$(MAKE) check-floorplan $(CI_PLACED) PNR_THREADS=$(CI_SLICE_THREADS))

ci-equiv: ci-check-floorplan
	$(call ci_step,equiv,$(MAKE) equiv-zvc_slice EQUIV_NETLIST=$(zvc_slice_DIR)/3_place.v $(CI_PLACED) EQUIV_THREADS=$(CI_SLICE_THREADS))

ci-slice-early: ci-equiv
	$(call ci_step,slice-early,signoff run signoff/zvc_slice.toml --early $(zvc_slice_DIR)/3_place.def -j $(CI_SLICE_THREADS) --out $(CI_DIR)/zvc_slice_early)

ci-views: ci-slice-place
	$(call ci_step,views,$(MAKE) zvc_slice-views $(zvc_top_DIR)/synth.v $(CI_PLACED) PNR_THREADS=$(CI_TOP_THREADS) SYNTH_THREADS=$(CI_TOP_THREADS))

ci-top-early: ci-views
	$(call ci_step,top-early,signoff run signoff/zvc_top.toml --early $(zvc_top_DIR)/synth.v -j $(CI_TOP_THREADS) --out $(CI_DIR)/zvc_top_early)

# PICTURES
# OpenROAD draws the placed DEF, since it cannot read the placer's own database. Cells show only at
# about 0.15 um a pixel, so a picture is drawn large and then reduced to 600 pixels and 16 colours.
# $(call draw_picture,DEF,EXTRA_LEFS)
define draw_picture
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(abspath $(@D)/logs/$(notdir $@)) \
	  PICTURE_LEFS="$(2)" openroad -no_splash -exit scripts/layout_picture.tcl > $(@D)/logs/picture.log 2>&1
	convert $(@D)/logs/$(notdir $@) -resize 600x -colors 16 -strip $@
endef

picture: $(zvc_slice_DIR)/zvc_slice.png $(zvc_top_DIR)/zvc_top.png
$(zvc_slice_DIR)/zvc_slice.png: $(zvc_slice_DIR)/3_place.odb scripts/layout_picture.tcl
	$(call draw_picture,$(@D)/3_place.def,)
$(zvc_top_DIR)/zvc_top.png: $(zvc_top_DIR)/3_place.odb scripts/layout_picture.tcl
	$(call draw_picture,$(@D)/3_place.def,$(abspath $(zvc_slice_DIR)/zvc_slice.lef))

# Pictures of the final layouts, routing included.
final-picture: $(zvc_slice_DIR)/zvc_slice_final.png $(zvc_top_DIR)/zvc_top_final.png
$(zvc_slice_DIR)/zvc_slice_final.png: $(zvc_slice_DIR)/final.def scripts/layout_picture.tcl
	$(call draw_picture,$(@D)/final.def,)
$(zvc_top_DIR)/zvc_top_final.png: $(zvc_top_DIR)/final.def $(zvc_slice_DIR)/handoff/zvc_slice.lef scripts/layout_picture.tcl
	$(call draw_picture,$(@D)/final.def,$(abspath $(zvc_slice_DIR)/handoff/zvc_slice.lef))

# LATER STAGES
include flow/late.mk
include flow/handoff.mk

# OWN TARGET CHECKS
include flow/checks.mk
include flow/correlate.mk
include flow/signoff.mk
include flow/flat_timing.mk
