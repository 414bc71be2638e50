# Test-mode clock arrivals of the top at FF, on one stage's database, with placement estimates on
# every stage so that only changes of the netlist move them. The cells on each scan clock path from
# its port to the clock muxes are listed too.
set stage $::env(ARRIVAL_STAGE)
source flow/common/platform.tcl
read_liberty $::env(SLICE_DIR)/handoff/zvc_slice_fast.lib
read_db $::env(BUILD_DIR)/$stage.odb
source flow/common/rc.tcl
read_sdc constraints/zvc_top_shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
foreach inst [lsort [lmap inst [$block getInsts] {
  expr {[string match u_clock_*.u_mux [$inst getName]] ? [$inst getName] : [continue]}
}]] {
  set pin [get_pins $inst/Y]
  puts [format "ARRIVAL %s %s/Y %.1f ps" $stage $inst [get_property $pin arrival_max_rise]]
}
foreach pattern {u_reg_port.u_ack_sync.meta_q* u_reg_port.done_q* u_reset_cfg.meta_q*} {
  foreach pin [get_pins -quiet $pattern/CLK] {
    puts [format "ARRIVAL %s %s %.1f ps" $stage [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}

foreach port [get_ports scan_clk_*] {
  set cells {}
  set net [$block findNet [get_full_name $port]]
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
        lappend cells "[[$iterm getInst] getName] ([$master getName])"
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} {
            set next [$output getNet]
          }
        }
      }
    }
    set net $next
  }
  puts "PATH $stage [get_full_name $port]: [join $cells {, }]"
}
