# SCAN FLOP SWAP
# Every DFFHQNx<n> becomes the SDFHx<n> of the same drive and threshold flavor. The masters differ
# in their pins, so each flop is rebuilt under its own name and its nets are joined again.
proc swap_scan_flops {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master_name -> drive flavor]} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$flavor] $name]
    dict for {pin net} $nets {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable_net
    incr swapped
  }
  set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
  if {$left > 0} {
    error "$left flops have no scan twin"
  }
  puts "SCAN swapped $swapped flops"
}

# Name of the clock at a flop's clock pin, or none.
proc flop_clock {inst} {
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  return [expr {[llength $clocks] ? [get_name [lindex $clocks 0]] : "none"}]
}

# CHAIN STITCHING
# Flops are dealt to the chains in vertical strips of equal count, west to east, and each chain runs
# through its strip in rows of a few microns, alternating direction. A synchronizer's first stage
# must never end a chain, so the last other flop of the strip is moved to the end. Where the scan
# ports' delays count from one clock (start_clock), a chain must also begin and end on flops of
# that clock: a scan input that reached another clock's flop was a crossing whose bound counted
# from a register deep in the first clock's tree, and missed it by 238 ps, and a scan output
# taken from another clock's flop is a crossing that sign-off finds unqualified (run top-pass-4).
proc stitch_scan_chains {chains scan_in scan_out sync_pattern clock description {start_clock {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set row_step [expr {round(5.0 * $dbu)}]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set total [llength $flops]
  set flops [lsort -integer -index 1 $flops]

  set report [open $description w]
  puts $report "Each flop's QN drives the next scan input, so a bit is inverted once at every flop."
  puts $report "Flops are listed from scan input to scan output.\n"
  puts $report [format "%-6s %-7s %-12s %-12s %s" chain length scan_in scan_out clock]
  set orders {}
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
    set strip [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length

    set ordered {}
    foreach flop $strip {
      lassign $flop inst x y
      set row [expr {$y / $row_step}]
      lappend ordered [list $inst [expr {$row % 2 ? -$x : $x}] $row]
    }
    set ordered [lmap flop [lsort -integer -index 2 [lsort -integer -index 1 $ordered]] {lindex $flop 0}]
    set last [llength $ordered]
    while {[string match $sync_pattern [[lindex $ordered [incr last -1]] getName]]} {}
    set ordered [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]
    if {$start_clock ne ""} {
      set first 0
      while {[flop_clock [lindex $ordered $first]] ne $start_clock} {
        incr first
      }
      set ordered [concat [list [lindex $ordered $first]] [lreplace $ordered $first $first]]
      set last [llength $ordered]
      while {[flop_clock [lindex $ordered [incr last -1]]] ne $start_clock ||
             [string match $sync_pattern [[lindex $ordered $last] getName]]} {}
      set ordered [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]
    }
    dict set orders $chain $ordered
    puts $report [format "%-6d %-7d %-12s %-12s %s" $chain $length "$scan_in\[$chain\]" "$scan_out\[$chain\]" $clock]
  }

  dict for {chain ordered} $orders {
    set previous [[$block findBTerm "$scan_in\[$chain\]"] getNet]
    foreach inst $ordered {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    connect_scan_out [$block findBTerm "$scan_out\[$chain\]"] $previous
  }
  remove_loose_ties

  puts $report ""
  dict for {chain ordered} $orders {
    puts $report "chain $chain"
    foreach inst $ordered {
      puts $report "  [$inst getName]"
    }
  }
  close $report
  puts "SCAN stitched $total flops into $chains chains"
}

# The netlist drives each scan output from a tie cell, directly or through a port buffer. The
# buffer is kept and takes the last flop, and a tie that drives the port directly gives way to one.
proc connect_scan_out {port last_net} {
  set block [ord::get_db_block]
  set port_net [$port getNet]
  set driver {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set cell [[$driver getInst] getMaster]
  if {[string match TIE* [$cell getName]]} {
    $driver disconnect
    set name [string map {[ _ ] {}} [$port getName]]_buffer
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
    [$buffer findITerm A] connect $last_net
    [$buffer findITerm Y] connect $port_net
    return
  }
  set input [lindex [lmap iterm [[$driver getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  set source [[$input getNet] getName]
  if {![string match BUF* [$cell getName]] || ![tie_driven [$input getNet]]} {
    error "[$port getName] is driven by [$cell getName] from $source, not by a tie"
  }
  $input disconnect
  $input connect $last_net
}

proc tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc remove_loose_ties {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
      odb::dbInst_destroy $inst
    }
  }
}
