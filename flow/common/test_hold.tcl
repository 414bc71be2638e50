# TEST-MODE TIMING
# Procedures of the stage that repairs hold in the test modes. Each test mode gets a scene at FF, and
# an endpoint's miss is its worst slack over those scenes, in ps.
#
# modes: list of {mode {sdc files}}; block_pattern: instances whose pins are skipped; parasitics:
# the option of estimate_parasitics for the stage.
proc define_test_mode_scenes {modes fast_libraries} {
  foreach entry $modes {
    lassign $entry mode files
    set_mode $mode
    define_scene ${mode}_fast -mode $mode -liberty $fast_libraries
    foreach file $files {
      read_sdc -mode $mode $file
    }
    set_propagated_clock [all_clocks]
  }
}

proc test_mode_hold_misses {modes margin block_pattern} {
  set misses [dict create]
  foreach entry $modes {
    set scene [lindex $entry 0]_fast
    set ends [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $margin]
    foreach end $ends {
      set pin [get_full_name [$end pin]]
      if {[string match $block_pattern $pin] || [get_ports -quiet $pin] ne ""} {
        continue
      }
      set slack [expr {[$end slack] * 1e12}]
      if {![dict exists $misses $pin] || $slack < [dict get $misses $pin]} {
        dict set misses $pin $slack
      }
    }
  }
  return $misses
}

proc repair_test_mode_hold {modes margin block_pattern parasitics} {
  # Delay cells with their delay at FF in ps, as the kit's fast view gives them for a small load.
  set delay_cells {HB1xp67_ASAP7_75t_R 12 HB2xp67_ASAP7_75t_R 18 HB3xp67_ASAP7_75t_R 26 HB4xp67_ASAP7_75t_R 34}
  set inserted 0
  for {set round 1} {$round <= 4} {incr round} {
    set misses [test_mode_hold_misses $modes $margin $block_pattern]
    puts "TEST HOLD round $round: [dict size $misses] endpoints within $margin ps"
    if {[dict size $misses] == 0} {
      break
    }
    dict for {pin slack} $misses {
      set need [expr {$margin - $slack}]
      set choice {}
      foreach {cell delay} $delay_cells {
        set choice $cell
        if {$delay >= $need} {
          break
        }
      }
      puts [format "TEST HOLD %s %.1f ps, %s" $pin $slack $choice]
      insert_buffer -buffer_cell [get_lib_cells */$choice] -load_pins [get_pins $pin] \
        -buffer_name test_hold -net_name test_hold
      incr inserted
    }
    estimate_parasitics $parasitics
  }
  set misses [test_mode_hold_misses $modes 0.0 $block_pattern]
  puts "TEST HOLD $inserted delay cells, [dict size $misses] endpoints still missing hold"
}

# Worst slack of one scene in ps, or none when the scene has no constrained path.
proc scene_worst_slack {scene min_max} {
  set ends [find_timing_paths -path_delay $min_max -scenes $scene -sort_by_slack -group_path_count 1 \
    -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return none
  }
  set end [lindex $ends 0]
  return [format "%.1f at %s" [expr {[$end slack] * 1e12}] [get_full_name [$end pin]]]
}

# SCAN CLOCK PATHS
# In the functional mode the scan clocks are data, so later repair took their nets for signal nets:
# after this stage the routing stage's repair put a buffer ahead of the configuration clock mux,
# which moved that tree by 28 ps in the test modes (run top-pass-3). The nets from each scan clock
# port through its buffers to the clock muxes are marked as clock nets and held, with their
# buffers, so that routing and the ECO leave them as this stage timed them.
proc hold_scan_clock_paths {port_pattern} {
  set block [ord::get_db_block]
  set held {}
  set waiting [lmap port [get_ports $port_pattern] {$block findNet [get_full_name $port]}]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    $net setSigType CLOCK
    $net setDoNotTouch 1
    lappend held [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      $inst setDoNotTouch 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend waiting [$output getNet]
        }
      }
    }
  }
  puts "SCAN CLOCK [llength $held] nets held: [join $held { }]"
}
