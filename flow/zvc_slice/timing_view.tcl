source flow/common/platform.tcl
source flow/zvc_slice/config.tcl
set build $::env(BUILD_DIR)
load_stage $build/3_place.odb

# The session holds the Liberty of one corner alone. The constraints give the clock port no driving
# cell, which the model would otherwise add to every arc.
estimate_parasitics -placement
write_timing_model -library_name zvc_slice_$corner $build/zvc_slice_$corner.lib
