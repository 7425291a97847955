source flow/common.tcl
source flow/eco1_common.tcl
source flow/corners.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/finish.tcl
source flow/settings/eco.tcl

read_kit_corners $corners
read_db $out/10_detail_route.odb
read_constraints 1
set_wire_estimates
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# timing on the wires as extracted before this session
foreach corner $corners {
  read_spef -corner $corner $out/10_detail_route.spef
}
report_stage 10_eco_before
report_corners 10_eco_before

# SRAM clock pins against the clock plan's window on the extracted wires. A
# pin clocked too far ahead of the register mean, within the guard, gets
# buffers ahead of it, as many as its deficit at the worse corner takes. A pin
# clocked too late, which no buffer makes earlier, is hung again further up:
# the first cell of its own feed moves to the tree net whose nearest pin
# predicts an arrival inside the window, within a distance.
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

proc arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [dict create {*}[concat {*}[lmap corner $::corners {list $corner [expr {[dict get $times clk $corner] * 1e12}]}]]]
}

proc distance_um {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([$::block getDbUnitsPerMicron])}]
}

# the branch of a clock net: the net at the top of its chain of buffers and
# inverters (a clock gate's output or the clock port's net), with the parity
proc clock_branch_root {net} {
  set inverted 0
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV)} [$master getName]]} {
      break
    }
    if {[string match INV* [$master getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list [$net getName] $inverted]
}

# the input of the first cell of an SRAM clock pin's own feed, the buffers and
# gate that drive nothing else
proc sram_feed_input {iterm} {
  set input {}
  set net [$iterm getNet]
  while {[llength [$net getITerms]] == 2 && [set driver [$net getFirstOutput]] ne "NULL"} {
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^BUF} $master]} {
      set input [[$driver getInst] findITerm A]
    } elseif {[regexp {^ICG} $master]} {
      set input [[$driver getInst] findITerm CLK]
    } else {
      break
    }
    set net [$input getNet]
  }
  return $input
}

# a late SRAM pin's feed on the tree net of its branch whose nearest pin gives
# the arrival nearest the clock plan's aim, inside the window at every corner
proc sram_rehang {pin offsets} {
  set input [sram_feed_input [sta::sta_to_db_pin $pin]]
  if {$input eq {}} {
    return {}
  }
  set feed [$input getNet]
  set root [clock_branch_root $feed]
  set through [dict create]
  set input_arrival [arrival $input]
  foreach corner $::corners {
    dict set through $corner [expr {[dict get $offsets $corner] - [dict get $input_arrival $corner]}]
  }
  lassign $::eco_sram_window early late
  set best {}
  foreach net [[ord::get_db_block] getNets] {
    if {$net eq $feed || [$net getSigType] ne "CLOCK" || [clock_branch_root $net] ne $root} {
      continue
    }
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set distance [distance_um [$sink getInst] [$input getInst]]
      if {$distance > $::eco_sram_rehang_distance} {
        continue
      }
      set times [arrival $sink]
      set predicted {}
      set cost [expr {$::eco_clock_wire_weight * $distance}]
      set inside 1
      foreach corner $::corners {
        set offset [expr {[dict get $through $corner] + [dict get $times $corner] \
                          + [dict get $::eco_clock_wire_delay $corner] * $distance}]
        dict set predicted $corner $offset
        set cost [expr {$cost + abs($offset + [dict get $::sram_clock_advance $corner])}]
        if {$offset < $early + $::eco_sram_guard || $offset > $late - $::eco_sram_guard} {
          set inside 0
        }
      }
      if {$inside && ($best eq {} || $cost < [lindex $best 0])} {
        set best [list $cost $input $net $distance $predicted]
      }
    }
  }
  return [lrange $best 1 end]
}

lassign $eco_sram_window early late
set report [open $reports/10_eco_srams.txt w]
puts $report [format "register mean %s ps; window %+.0f to %+.0f ps, guard %.0f ps" \
  [join [lmap corner $corners {format "%.1f at %s" [expr {[dict get $register_sum $corner] / $register_count}] $corner}] ", "] \
  $early $late $eco_sram_guard]
set sram_fixes 0
set sram_plan {}
set sram_rehangs {}
foreach pin [lsort -command {apply {{a b} {string compare [sta::get_full_name $a] [sta::get_full_name $b]}}} \
               [dict keys $sram_pins]] {
  set count 0
  set offsets {}
  foreach corner $corners {
    set offset [expr {[dict get $sram_pins $pin $corner] * 1e12 - [dict get $register_sum $corner] / $register_count}]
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
      set action [format "late at %s (%+.1f ps predicted)" $corner $predicted]
      set count 0
    }
  }
  if {[string match late* $action]} {
    set rehang [sram_rehang $pin $offsets]
    if {$rehang eq {}} {
      append action ", no tree net within $eco_sram_rehang_distance um brings it inside, left as it is"
    } else {
      lassign $rehang input net distance predicted
      lappend sram_rehangs [list $input $net]
      incr sram_fixes
      append action [format ", %s hung on %s %.1f um away, %s predicted" [[$input getInst] getName]/[[$input getMTerm] getName] \
        [$net getName] $distance [join [lmap corner $corners {format "%+.1f ps at %s" [dict get $predicted $corner] $corner}] ", "]]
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
puts $report "[expr {$sram_fixes - [llength $sram_rehangs]}] buffers to add, [llength $sram_rehangs] feeds to hang again"
close $report
puts [exec cat $reports/10_eco_srams.txt]

# register clock pins with a slow edge at SS, or an arrival far from the
# register mean. The tree builder can hang a register straight on an upper
# tree net far from its driver, or on a leaf of the SRAM feeds. Such a register
# moves, ahead of the repair, to the leaf net of its own branch whose nearest
# register, with the wire to it, arrives nearest the mean.
set register_arrivals {}
dict for {pin times} [dict get [::clock_arrival::latencies] clk] {
  if {[[[$pin instance] cell] name] ni $macro_masters} {
    dict set register_arrivals [sta::sta_to_db_pin $pin] $times
  }
}
set misplaced {}
set scene [list [sta::find_scene SS]]
foreach pin [get_pins -hierarchical */CLK] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![regexp $eco_register_pattern [[[$iterm getInst] getMaster] getName]] || ![dict exists $register_arrivals $iterm]} {
    continue
  }
  set slew 0.0
  foreach edge {rise fall} {
    set slew [expr {max($slew, [[lindex [$pin vertices] 0] slew_scenes_string $edge $scene max 0 3])}]
  }
  set offset [expr {[dict get $register_arrivals $iterm SS] * 1e12 - [dict get $register_mean SS]}]
  if {$slew > $eco_clock_slew_limit || abs($offset) > $eco_register_window} {
    lappend misplaced [list $iterm $slew $offset]
  }
}

set leaves {}
if {[llength $misplaced]} {
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp $eco_clock_leaf_pattern [[$driver getInst] getName]]} {
      dict lappend leaves [clock_branch_root $net] $net
    }
  }
}
set clock_moves {}
set report [open $reports/10_eco_clock_pins.txt w]
puts $report [format "%d register clock pins over %.0f ps of slew at SS or more than %.0f ps from the register mean" \
  [llength $misplaced] $eco_clock_slew_limit $eco_register_window]
foreach entry $misplaced {
  lassign $entry iterm slew offset
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set root [clock_branch_root $old]
  set best {}
  if {[dict exists $leaves $root]} {
    foreach net [dict get $leaves $root] {
      if {$net eq $old} {
        continue
      }
      foreach sink [$net getITerms] {
        if {![dict exists $register_arrivals $sink]} {
          continue
        }
        set distance [distance_um [$sink getInst] $inst]
        if {$distance > $eco_clock_move_distance} {
          continue
        }
        set cost [expr {$eco_clock_wire_weight * $distance}]
        foreach corner $corners {
          set predicted [expr {[dict get $register_arrivals $sink $corner] * 1e12 \
                               + [dict get $eco_clock_wire_delay $corner] * $distance}]
          set cost [expr {$cost + abs($predicted - [dict get $register_mean $corner])}]
        }
        if {$best eq {} || $cost < [lindex $best 0]} {
          set best [list $cost $net $distance]
        }
      }
    }
  }
  set detail [format "%s: %.1f ps of slew, %+.1f ps from the mean, on %s" [$inst getName] $slew $offset [$old getName]]
  if {$best eq {}} {
    puts $report "$detail, no other leaf behind [lindex $root 0] within $eco_clock_move_distance um, left as it is"
    continue
  }
  lassign $best cost net distance
  lappend clock_moves [list $iterm $net]
  puts $report [format "%s, to %s behind %s, %.1f um from its nearest register" $detail [$net getName] [lindex $root 0] \
    $distance]
}
close $report
puts [exec cat $reports/10_eco_clock_pins.txt]

# a database that misses nothing, within the margins, passes unchanged
set misses [expr {$sram_fixes + [llength $clock_moves] + [sta::max_slew_violation_count] \
                  + [sta::max_capacitance_violation_count]}]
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
  puts "10_eco: no setup, hold, slew, capacitance or clock pin miss within the margins, the routed database passes unchanged"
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
  set moved_nets {}
  foreach entry $sram_rehangs {
    lassign $entry input net
    set old [$input getNet]
    $input disconnect
    $input connect $net
    dict set moved_nets [$old getName] $old
    dict set moved_nets [$net getName] $net
  }
  foreach entry $clock_moves {
    lassign $entry iterm net
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    dict set moved_nets [$old getName] $old
    dict set moved_nets [$net getName] $net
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
  set nets $moved_nets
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
