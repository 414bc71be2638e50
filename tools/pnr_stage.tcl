# Under --no-guess a run stops at a constraint that matches nothing, and ends with the checks that
# check_run names. Slack is left out on purpose: placement does not close timing, the later stages do.
switch [file rootname [file tail $::env(PNR_STAGE)]] {
  pdn {
    check_run power_grid
  }
  place {
    check_run {placement power_grid}
  }
}
source $::env(PNR_STAGE)
