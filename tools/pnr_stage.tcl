# Under --no-guess a run stops at a constraint that matches nothing, and ends with the checks that
# check_run names. Slack is left out on purpose: placement does not close timing, the later stages do,
# and the final stage hands its last misses on extracted wires to the ECO stage. At the top the route
# stage's setup, on estimates from global routes, is left to the ECO stage too: a port path into a
# slice read -3.7 ps there, set by the clock arrivals of the slice and the top, not by its buffer.
# After the tree, setup on placement estimates is left to routing and the ECO stage too: in the
# slice, hold repair takes the input paths' setup slack down to zero there, and at the top a path
# from the table to slice0's far edge read -10 ps before its wire was routed.
# At the top, the flow's own check_constrained stands in for 'timed' after placement, because it knows
# the ports that tied-off slice outputs drive and the inputs that nothing reads.
# Sign-off's timer takes the inputs of a gate one at a time, also where two of them carry the same
# signal. laypnr times such inputs as switching together unless told otherwise, which read hold up
# to 8.8 ps worse than sign-off on 70 of the slice's worst 100 hold endpoints in func at SS
# (AO32x1 behind the AXI4 ready inputs, layout of closing-1). Every stage times as sign-off does.
source tools/timer.tcl
set stage [file rootname [file tail $::env(PNR_STAGE)]]
set level [file tail [file dirname $::env(PNR_STAGE)]]
switch $stage {
  pdn {
    check_run power_grid
  }
  place {
    check_run {placement power_grid}
  }
  scan_hold {
    check_run {placement power_grid}
  }
  cts {
    check_run {placement power_grid clocked hold limits}
  }
  route {
    if {$level eq "zvc_top"} {
      check_run {placement power_grid routed route_violations antennas clocked hold limits}
    }
  }
  eco {
    if {$level eq "zvc_top"} {
      check_run {placement power_grid routed route_violations antennas clocked setup hold limits}
    }
  }
  final {
    check_run {placement power_grid routed route_violations antennas clocked limits}
  }
}
# Estimates that follow the extraction rules, for the stages that ask for them.
proc estimate_by_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

source $::env(PNR_STAGE)
