# CLOCK TREE
# laypnr's tree builder spends skew on setup unless it is bounded, and sign-off holds the port
# registers to 5% of the period (42 ps) around their mean arrival. The bound covers the reserve
# that the builder keeps for routing. Copies of the clock muxes would each need the scan clock too,
# and at the top their scan clock inputs broke the slew limit.
CTS_ARGS ?= -max_skew 40 -no_gate_clones
export CTS_ARGS

# MESSAGES OF THE LATE STAGES
# These stages read the FF libraries beside the SS ones and then give each corner a scene of its
# own. Until the scenes are defined, laypnr warns that the same cells stand in two libraries
# (STA-9719). The FF file of the RVT simple cells has an unconditional arc on XOR2 and XNOR2 that
# the SS file lacks, and the fast scene leaves it out (STA-1122). The conditional arcs of both
# files still time those cells. The checks at the end of a stage name no scene and take the
# first, slow, for limits (STA-1556), which is the corner that binds slew and capacitance. The
# router holds no step for the technology LEF's density rules on M5 and Pad (DRT-9890), which
# metal fill would serve and which sign-off does not judge at this block.
LATE_ALLOWED := STA-9719,STA-1122,STA-1556,DRT-9890
TOP_STAGE_FLAGS := $(PNR_STAGE_FLAGS_zvc_top)
$(addprefix $(zvc_slice_DIR)/,4_cts.odb 5_route.odb 6_final.odb 7_eco.odb): PNR_STAGE_FLAGS_zvc_slice = $(PNR_STAGE_FLAGS),$(LATE_ALLOWED)
$(addprefix $(zvc_top_DIR)/,4_cts.odb 4_scan_hold.odb 5_route.odb 6_final.odb 7_eco.odb): PNR_STAGE_FLAGS_zvc_top = $(TOP_STAGE_FLAGS),$(LATE_ALLOWED)

# The top's timing views leave out its path exceptions (LPN-0006), so that a view is tighter than the
# top itself: the reset and register port bounds count as single-cycle paths there.
$(foreach corner,slow typical fast,$(zvc_top_DIR)/handoff/zvc_top_$(corner).lib): PNR_STAGE_FLAGS_zvc_top = $(TOP_STAGE_FLAGS),LPN-0006
