source flow/common.tcl
source flow/corners.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/eco.tcl
source flow/settings/eco1.tcl
source flow/eco1_common.tcl

read_kit_corners $corners
read_db $::env(START_DB)
read_constraints 1
set_wire_estimates
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# the released timing, on the start's own extraction
foreach corner $corners {
  read_spef -corner $corner $::env(START_SPEF)
}
report_stage 10_eco1_start
report_corners 10_eco1_start
record_start_cells

# test enables: the existing clock gates and their scan enable nets
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates [list [[$inst findITerm $eco1_gate_test_enable] getNet] {*}[$inst getLocation]]
  }
}
proc nearest_test_enable {x y} {
  set best {}
  foreach entry $::gates {
    lassign $entry net gate_x gate_y
    set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  return [lindex $best 0]
}

remove_fillers
global_route -start_incremental

# each SRAM's last clock buffer gives way to a gate on the buffer's input net,
# enabled by the net on the macro's ce_in
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
              [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
set report [open $reports/10_eco1_gates.txt w]
set touched {}
set index 0
foreach macro $macros {
  set pin_net [[$macro findITerm $sram_clock_pin] getNet]
  set driver [$pin_net getFirstOutput]
  set buffer [$driver getInst]
  set buffer_name [$buffer getName]
  set buffer_master [[$buffer getMaster] getName]
  if {![string match BUF* $buffer_master] || [llength [$pin_net getITerms]] != 2} {
    error "[$macro getName]: clock pin net [$pin_net getName] is not a buffer driving the pin alone"
  }
  set feed [[$buffer findITerm A] getNet]
  set enable [[$macro findITerm $eco1_sram_enable] getNet]
  lassign [$buffer getLocation] x y
  set test_enable [nearest_test_enable $x $y]
  set orient [$buffer getOrient]
  odb::dbInst_destroy $buffer

  set gate [odb::dbInst_create $block [$db findMaster $eco1_gate_cell] eco1_sram_clock_gate_$index]
  [$gate findITerm $eco1_gate_clock] connect $feed
  [$gate findITerm $eco1_gate_enable] connect $enable
  [$gate findITerm $eco1_gate_test_enable] connect $test_enable
  [$gate findITerm $eco1_gate_output] connect $pin_net
  $gate setOrient $orient
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  foreach net [list $feed $pin_net $enable $test_enable] {
    dict set touched [$net getName] $net
  }
  puts $report [format "%s: %s %s at (%.3f, %.3f) replaced by %s, enable %s, test enable %s" \
    [$macro getName] $buffer_master $buffer_name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [$gate getName] [$enable getName] [$test_enable getName]]
  incr index
}
close $report

# only the gates move, into free sites beside the removed buffers
legalize_new_cells $eco1_gate_displacement
set report [open $reports/10_eco1_gates.txt a]
foreach inst [$block getInsts] {
  if {[string match eco1_sram_clock_gate_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    puts $report [format "%s placed at (%.3f, %.3f)" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
close $report
puts [exec cat $reports/10_eco1_gates.txt]

route_touched_nets [dict values $touched] 10_eco1_gates
check_placement -verbose
write_db $out/10_eco1_gates.odb
