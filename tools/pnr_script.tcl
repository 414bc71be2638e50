# A check or report on a level's databases (PNR_SCRIPT), timed as the flow's stages time them.
source tools/timer.tcl
source $::env(PNR_SCRIPT)
