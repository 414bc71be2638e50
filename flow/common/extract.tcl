# The flow's wires are extracted as sign-off extracts them: OpenROAD reads the stage's DEF with the
# kit's LEFs, the cut layers carry the kit's via resistances, and one process corner is defined.
# The placer's own extraction, on the same database and rules, gave 9% more capacitance in all.
if {[catch {
  set platform $::env(PLATFORM_DIR)
  set lef_dir $platform/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro {fakeram7_64x256 fakeram_256x64} {
    read_lef $lef_dir/$macro.lef
  }
  foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
  }
  read_def $::env(EXTRACT_DEF)

  # The technology LEF gives the cut layers no resistance. These are the kit's values, in ohms a
  # cut, as the platform's RC settings give them in kilohms.
  set tech [ord::get_db_tech]
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(EXTRACT_SPEF)
} message]} {
  puts "Error: $message"
  exit 1
}
