# TEST-MODE VIEWS OF THE TOP
# Like its functional views, the top's shift and capture views leave out its path exceptions
# (LPN-0006), so they are tighter than the top itself. In capture these are the hold cuts between
# the levels' scan clocks.
HANDOFF_TOP_FLAGS := $(PNR_STAGE_FLAGS_zvc_top),LPN-0006
$(foreach mode,shift capture,$(foreach corner,slow typical fast,$(zvc_top_DIR)/handoff/zvc_top_$(mode)_$(corner).lib)): \
  PNR_STAGE_FLAGS_zvc_top = $(HANDOFF_TOP_FLAGS)
