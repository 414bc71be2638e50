# The timer's reading of a gate whose inputs carry one signal, for every laypnr session: one input
# at a time, as sign-off reads it (tools/pnr_stage.tcl).
set_joint_inputs 0
