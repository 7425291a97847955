source flow/common.tcl
source flow/corners.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/eco.tcl
source flow/settings/eco1.tcl
source flow/eco1_common.tcl

read_kit_corners $corners
read_db $out/10_eco1_gates.odb
read_constraints 1
set_wire_estimates
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# timing on the extraction of the gates' own routing
foreach corner $corners {
  read_spef -corner $corner $out/10_eco1_gates.spef
}
report_stage 10_eco1_gates
report_corners 10_eco1_gates

# SRAM clock pins after the gates, against the clock plan's window, before
# any repair. An early pin gets buffers behind its gate as in the grade's own
# ECO stage; a late pin is only reported.
set register_sum [dict create {*}[concat {*}[lmap corner $corners {list $corner 0.0}]]]
set register_count 0
set sram_pins {}
set macro_masters [::clock_arrival::macros]
dict for {pin times} [dict get [::clock_arrival::latencies] clk] {
  if {[[[$pin instance] cell] name] in $macro_masters} {
    dict set sram_pins [sta::get_full_name $pin] [list $pin $times]
    continue
  }
  incr register_count
  foreach corner $corners {
    dict set register_sum $corner [expr {[dict get $register_sum $corner] + [dict get $times $corner] * 1e12}]
  }
}
lassign $eco_sram_window early late
set report [open $reports/10_eco1_srams.txt w]
puts $report [format "register mean %s ps; window %+.0f to %+.0f ps, guard %.0f ps" \
  [join [lmap corner $corners {format "%.1f at %s" [expr {[dict get $register_sum $corner] / $register_count}] $corner}] ", "] \
  $early $late $eco_sram_guard]
set sram_plan {}
set sram_fixes 0
foreach name [lsort [dict keys $sram_pins]] {
  lassign [dict get $sram_pins $name] pin times
  set count 0
  set offsets {}
  foreach corner $corners {
    set offset [expr {[dict get $times $corner] * 1e12 - [dict get $register_sum $corner] / $register_count}]
    dict set offsets $corner $offset
    set deficit [expr {$early + $eco_sram_guard - $offset}]
    if {$deficit > 0} {
      set count [expr {max($count, int(ceil($deficit / [dict get $eco_sram_buffer_delay $corner])))}]
    }
  }
  set action inside
  foreach corner $corners {
    set predicted [expr {[dict get $offsets $corner] + $count * [dict get $eco_sram_buffer_delay $corner]}]
    if {$predicted > $late} {
      set action [format "late at %s (%+.1f ps predicted), left as it is" $corner $predicted]
      set count 0
    }
  }
  if {$count} {
    lappend sram_plan [list $pin $count]
    incr sram_fixes $count
    set action "$count buffers ahead of the pin"
  }
  puts $report [format "%s: %s, %s" $name \
    [join [lmap corner $corners {format "%+.1f ps at %s" [dict get $offsets $corner] $corner}] ", "] $action]
}
puts $report "$sram_fixes buffers to add"
close $report
puts [exec cat $reports/10_eco1_srams.txt]

# repair with the start's margins on this extraction
global_route -start_incremental
set added 0
foreach entry $sram_plan {
  lassign $entry pin count
  for {set index 0} {$index < $count} {incr index} {
    lassign [[[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst] getLocation] x y
    incr added
    insert_buffer -buffer_cell $eco_sram_buffer -load_pins [list $pin] \
      -buffer_name eco1_sram_clock_buffer_$added -net_name eco1_sram_clock_$added \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin -max_utilization $max_utilization
if {$eco_setup_margin ne {}} {
  repair_timing -setup -setup_margin $eco_setup_margin -sequence $eco1_setup_sequence \
    -max_utilization $max_utilization
}
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization

# a net that the hold buffers split keeps its routed wires, so its global
# route misses the new pin and repair_design would stop on it (RSZ-0074);
# this pass estimates from placement instead
estimate_parasitics -placement
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin -max_utilization $max_utilization

legalize_new_cells $eco1_gate_displacement

# nets on new and resized cells are routed again
set cells [start_cells]
set nets {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name]} {
    if {[lindex [dict get $cells $name] 2] eq [[$inst getMaster] getName]} {
      continue
    }
    incr resized
  } elseif {![string match eco1_sram_clock_gate_* $name]} {
    incr added
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
puts "10_eco1_repair: $added cells added, $resized resized"
if {[dict size $nets]} {
  route_touched_nets [dict values $nets] 10_eco1_repair
} else {
  global_route -end_incremental
}
check_placement -verbose
write_db $out/10_eco.odb
