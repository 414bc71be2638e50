# SCENES
# Late stages repair setup at SS and hold at FF in one session, each corner a scene of its own.
# The slow scene takes every library read so far. The SRAMs have one typical view, which both
# scenes share, and a hardened block brings its own FF view.

# Reads the FF libraries and returns the names of those that time the fast corner.
proc read_fast_libraries {{fast_views {}}} {
  set slow_libraries [lmap library [get_libs *] {get_name $library}]
  foreach flavor {RVT LVT SLVT} {
    foreach group {AO_%_FF_nldm_211120.lib.gz INVBUF_%_FF_nldm_220122.lib.gz OA_%_FF_nldm_211120.lib.gz
                   SEQ_%_FF_nldm_220123.lib SIMPLE_%_FF_nldm_211120.lib.gz} {
      read_liberty $::lib_dir/asap7sc7p5t_[string map [list % $flavor] $group]
    }
  }
  foreach view $fast_views {
    read_liberty $view
  }
  return [lmap library [get_libs *] {
    set name [get_name $library]
    expr {$name in $slow_libraries && ![string match fakeram* $name] ? [continue] : $name}
  }]
}

proc define_corner_scenes {{fast_views {}}} {
  set slow_libraries [lmap library [get_libs *] {get_name $library}]
  set fast_libraries [read_fast_libraries $fast_views]
  define_scene slow -liberty $slow_libraries
  define_scene fast -liberty $fast_libraries
}
