source flow/common.tcl
source flow/eco1_common.tcl
source flow/corners.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/finish.tcl
source flow/settings/eco.tcl

read_kit_corners $corners
read_db $out/10_eco_clock.odb
read_constraints 1
set_wire_estimates
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# timing on the wires as extracted before this session
foreach corner $corners {
  read_spef -corner $corner $out/10_eco_clock.spef
}
report_stage 10_eco_before
report_corners 10_eco_before

# SRAM clock pins against the clock plan's window on the extracted wires. A
# pin clocked too far ahead of the register mean, within the guard, gets
# buffers ahead of it, as many as its deficit at the worse corner takes. A
# late pin was hung again by the clock step before this stage, and one still
# late is only reported.
set sram_pins {}
set register_sum {}
foreach corner $corners {
  dict set register_sum $corner 0.0
}
set register_count 0
set macro_masters [::clock_arrival::macros]
dict for {pin times} [dict get [::clock_arrival::latencies] clk] {
  if {[[[$pin instance] cell] name] in $macro_masters} {
    dict set sram_pins $pin $times
    continue
  }
  incr register_count
  foreach corner $corners {
    dict set register_sum $corner [expr {[dict get $register_sum $corner] + [dict get $times $corner] * 1e12}]
  }
}
set register_mean {}
foreach corner $corners {
  dict set register_mean $corner [expr {[dict get $register_sum $corner] / $register_count}]
}
lassign $eco_sram_window early late
set report [open $reports/10_eco_srams.txt w]
puts $report [format "register mean %s ps; window %+.0f to %+.0f ps, guard %.0f ps" \
  [join [lmap corner $corners {format "%.1f at %s" [dict get $register_mean $corner] $corner}] ", "] \
  $early $late $eco_sram_guard]
set sram_fixes 0
set sram_plan {}
foreach pin [lsort -command {apply {{a b} {string compare [sta::get_full_name $a] [sta::get_full_name $b]}}} \
               [dict keys $sram_pins]] {
  set count 0
  set offsets {}
  foreach corner $corners {
    set offset [expr {[dict get $sram_pins $pin $corner] * 1e12 - [dict get $register_mean $corner]}]
    dict set offsets $corner $offset
    set deficit [expr {$early + $eco_sram_guard - $offset}]
    if {$deficit > 0} {
      set count [expr {max($count, int(ceil($deficit / [dict get $eco_sram_buffer_delay $corner])))}]
    }
  }
  set action "inside"
  foreach corner $corners {
    set predicted [expr {[dict get $offsets $corner] + $count * [dict get $eco_sram_buffer_delay $corner]}]
    if {$predicted > $late - $eco_sram_guard} {
      set action [format "late at %s (%+.1f ps predicted), left as it is" $corner $predicted]
      set count 0
    }
  }
  if {$count} {
    lappend sram_plan [list $pin $count]
    incr sram_fixes $count
    set action [expr {$count == 1 ? "1 buffer ahead of the pin" : "$count buffers ahead of the pin"}]
  }
  puts $report [format "%s: %s, %s" [sta::get_full_name $pin] \
    [join [lmap corner $corners {format "%+.1f ps at %s" [dict get $offsets $corner] $corner}] ", "] $action]
}
puts $report "$sram_fixes buffers to add"
close $report
puts [exec cat $reports/10_eco_srams.txt]

# a database that misses nothing, within the margins, passes unchanged
set misses [expr {$sram_fixes + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]

# routing violations that the clock step left
if {[file exists $reports/10_eco_clock_drc.rpt]} {
  incr misses [regexp -all -line {^violation type:} [read_file $reports/10_eco_clock_drc.rpt]]
}
foreach corner $corners {
  if {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12 < $eco_hold_margin} {
    incr misses
  }
  if {$eco_setup_margin ne {} && [sta::worst_slack_scene [sta::find_scene $corner] max] * 1e12 < $eco_setup_margin} {
    incr misses
  }
}
proc unchanged {inst} {
  set name [$inst getName]
  return [expr {[dict exists $::before $name]
                && [dict get $::before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]}]
}

if {!$misses} {
  puts "10_eco: no setup, hold, slew or capacitance miss within the margins, the database passes unchanged"
} else {
  # cells as they stand, to find what the repair adds, resizes or moves
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  # repair on the extracted wires, then legalize with the untouched cells held.
  # The SRAM clock buffers go in first, beside the driver of the pin's net, so
  # that the hold repair times the macros' inputs on the later clock.
  global_route -start_incremental
  set added 0
  foreach entry $sram_plan {
    lassign $entry pin count
    for {set index 0} {$index < $count} {incr index} {
      lassign [[[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst] getLocation] x y
      incr added
      insert_buffer -buffer_cell $eco_sram_buffer -load_pins [list $pin] \
        -buffer_name eco_sram_clock_buffer_$added -net_name eco_sram_clock_$added \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin -max_utilization $max_utilization
  if {$eco_setup_margin ne {}} {
    repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization
  }
  repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization

  # hold buffers can drive slow edges into long scan enable branches. A net
  # that they split keeps its routed wires, so its global route misses the new
  # pin and repair_design would stop on it (RSZ-0074); this pass estimates
  # from placement instead.
  estimate_parasitics -placement
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin -max_utilization $max_utilization
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # the wires of every net on a new, resized or moved cell are routed again
  set changed 0
  set nets {}
  foreach inst [$block getInsts] {
    if {[unchanged $inst]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  puts "10_eco: $changed cells added, resized or moved"
  route_touched_nets [dict values $nets] 10_eco
  check_placement -verbose
}
write_db $out/10_eco.odb
