load_stage $build/3_place.odb
read_sdc constraints/scan_en_flow.sdc
set block [ord::get_db_block]

proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the
# flops, so that every SRAM input would need hold buffers. Their clock pins are taken off the
# clock net here and hung on the nearest leaf of the register tree that drove them once it stands.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set pin [$inst findITerm clk]
    lappend sram_pins [list $pin [[$pin getNet] getName]]
    $pin disconnect
  }
}

# CLOCK TREE
set clock_buffer BUFx12_ASAP7_75t_R
set cts_args {}
if {[info exists ::env(CTS_ARGS)]} {
  set cts_args $::env(CTS_ARGS)
}
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer {*}$cts_args

# SRAM CLOCKS BESIDE THE LEAVES
# Each SRAM takes a tree buffer of its own, fed by the net that feeds the nearest leaf, so that it
# is clocked with that leaf's registers. Hung on a leaf itself, a bank at the top got a 330 ps edge
# from the leaf's long wire, and hold repair put 700 ps of delay cells before its data pins. A leaf
# counts only if the chain of tree buffers above it starts on the SRAM's own clock net.
proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $::clock_buffer} {
      return [$net getName]
    }
    set input [lindex [lmap iterm [[$driver getInst] getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
    }] 0]
    set net [$input getNet]
  }
}
set leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_buffer} {
    continue
  }
  set net [[$inst getFirstOutput] getNet]
  foreach sink [$net getITerms] {
    if {[string match SDFH* [[[$sink getInst] getMaster] getName]]} {
      lassign [$inst getLocation] x y
      set feed [[$inst findITerm A] getNet]
      lappend leaves [list $feed $x $y [tree_root $net]]
      break
    }
  }
}
foreach entry $sram_pins {
  lassign $entry pin root
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest [lindex [lsort -integer -index 0 [lmap leaf $leaves {
    lassign $leaf net x y leaf_root
    expr {$leaf_root eq $root ? [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net] : [continue]}
  }]] 0 1]
  if {$nearest eq ""} {
    error "no leaf of the tree on $root for [[$pin getInst] getName]/clk"
  }
  $pin connect $nearest
  set name [[$pin getInst] getName]
  insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins $name/clk] -buffer_name clkbuf_sram \
    -location [list [microns $pin_x] [microns $pin_y]]
  puts "CTS $name/clk beside the leaves on [$nearest getName]"
}
estimate_parasitics -placement
repair_clock_nets

# TREES THAT SHARE A TEST CLOCK
# Each entry names a tree's root pin and clock, then the root pin and clock of the tree that it must
# follow. In the test modes one scan clock drives both roots, and chains and capture paths cross
# between the trees, so the delay from root to registers must match. The shorter tree is delayed by
# clock buffers at its root until its mean is within a buffer of the other's.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
proc pin_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}
proc tree_delay {root clock} {
  return [expr {[mean_clock_arrival $clock slow] - [pin_arrival $root $clock]}]
}
if {[info exists delayed_trees]} {
  source /opt/signoff/sdc.tcl
  foreach {root clock leading_root leading_clock} $delayed_trees {
    set added 0
    while {[set gap [expr {[tree_delay $leading_root $leading_clock] - [tree_delay $root $clock]}]] > 20.0} {
      if {[incr added] > 40} {
        error "the $clock tree is still [format %.1f $gap] ps shorter than the $leading_clock tree after 40 buffers"
      }
      set loads [lmap pin [get_pins -of_objects [get_nets -of_objects [get_pins $root]] -filter "direction == input"] {get_full_name $pin}]
      lassign [[[ord::get_db_block] findInst [lindex [split $root /] 0]] getLocation] x y
      insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins $loads] -buffer_name clkbuf_delay \
        -location [list [microns $x] [microns $y]]
      estimate_parasitics -placement
    }
    puts [format "CTS the %s tree follows the %s tree within %.1f ps, %d buffers at %s" $clock $leading_clock $gap $added $root]
  }
}

# CONSTRAINTS ON THE BUILT TREE
# Port delays are read again so that they count from the mean arrival at the registers.
read_sdc $::env(SDC_FILE)
read_sdc constraints/scan_en_flow.sdc
set_propagated_clock [all_clocks]

# The scan clocks are no clocks in the functional mode, so the tree leaves their wires to the clock
# muxes as they were, and cells that the tree moved can leave them too long.
repair_design

# SETUP
repair_timing -setup -setup_margin $setup_margin

# HOLD
# The kit's delay cells are freed for hold repair alone. Every SRAM input asks about 50 ps at FF,
# which plain buffers give only at several times the area.
set hold_margin 5                   ;# ps, hold inside a block reads a few ps worse at the top
set delay_cells [get_lib_cells */HB*_ASAP7_75t_R]
set area_before [cell_area]
set count_before [llength [$block getInsts]]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $delay_cells
set hold_cells [expr {[llength [$block getInsts]] - $count_before}]
set hold_area [expr {[cell_area] - $area_before}]

# CLOCK MUX INPUTS
# Sign-off's timer takes a clock mux's output slew as the worst over the arcs of all its inputs: the
# select pins that case analysis holds and the clock input that the select blocks count with the
# clock that passes. The router's timer takes the passing clock's arc alone. Fed over long wires
# (up to 108 ps at SS in closing-1), those inputs made sign-off read the core clock mux's output
# 5.4 ps slower than the router did, and every path launched behind it about 2 ps later (run
# record "Timing correlation between the flow and sign-off", section "Third look"). Each of them
# gets a buffer of its own beside the mux, held from later repair, whose edge is about as fast as
# the passing clock's. This comes after the tree and its repairs, which move the muxes.
if {[info exists clock_muxes]} {
  foreach mux $clock_muxes {
    set mux_inst [$block findInst $mux]
    if {$mux_inst eq "NULL"} {
      error "no clock mux $mux"
    }
    lassign [$mux_inst getLocation] mux_x mux_y
    foreach pin $clock_mux_side_pins {
      insert_buffer -buffer_cell $clock_mux_side_buffer -load_pins [get_pins $mux/$pin] \
        -buffer_name mux_side -net_name mux_side -location [list [microns $mux_x] [microns $mux_y]]
      set side_net [[$mux_inst findITerm $pin] getNet]
      set side_buffer [[$side_net getFirstOutput] getInst]
      if {[[$side_buffer getMaster] getName] ne $clock_mux_side_buffer} {
        error "$mux/$pin is driven by [[$side_buffer getMaster] getName], not by the new buffer"
      }
      $side_buffer setDoNotTouch 1
      $side_net setDoNotTouch 1
      puts "CTS $mux/$pin on [$side_buffer getName]"
    }
  }
}

detailed_placement
check_placement -verbose
global_connect
check_supplies

write_db $build/4_cts.odb

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/4_setup.txt
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/4_hold.txt
foreach scene {slow fast} {
  report_clock_skew -scenes $scene -digits 1
  report_clock_latency -scenes $scene -digits 1
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
puts [format "CTS hold cells %d, %.1f um2, %.2f%% of cell area %.1f um2" \
  $hold_cells $hold_area [expr {100.0 * $hold_area / [cell_area]}] [cell_area]]
