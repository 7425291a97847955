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
report_stage 10_eco_clock_before
file delete -force $reports/10_eco_clock_drc.rpt

# clock pins that the clock plan misses on these wires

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

# SRAM clock pins behind the clock plan's window, which no buffer makes
# earlier, are hung again further up: the first cell of the pin's own feed
# moves to the tree net whose nearest pin predicts an arrival inside the
# window, within a distance. Pins too far ahead get buffers in the ECO stage.
lassign $eco_sram_window early late
set sram_rehangs {}
set report [open $reports/10_eco_clock_srams.txt w]
foreach pin [lsort -command {apply {{a b} {string compare [sta::get_full_name $a] [sta::get_full_name $b]}}} \
               [dict keys $sram_pins]] {
  set offsets {}
  set worst -1e9
  foreach corner $corners {
    set offset [expr {[dict get $sram_pins $pin $corner] * 1e12 - [dict get $register_mean $corner]}]
    dict set offsets $corner $offset
    set worst [expr {max($worst, $offset)}]
  }
  if {$worst <= $late - $eco_sram_guard} {
    continue
  }
  set action "late"
  set rehang [sram_rehang $pin $offsets]
  if {$rehang eq {}} {
    append action ", no tree net within $eco_sram_rehang_distance um brings it inside, left as it is"
  } else {
    lassign $rehang input net distance predicted
    lappend sram_rehangs [list $input $net]
    append action [format ", %s hung on %s %.1f um away, %s predicted" [[$input getInst] getName]/[[$input getMTerm] getName] \
      [$net getName] $distance [join [lmap corner $corners {format "%+.1f ps at %s" [dict get $predicted $corner] $corner}] ", "]]
  }
  puts $report [format "%s: %s, %s" [sta::get_full_name $pin] \
    [join [lmap corner $corners {format "%+.1f ps at %s" [dict get $offsets $corner] $corner}] ", "] $action]
}
puts $report "[llength $sram_rehangs] SRAM feeds to hang again"
close $report
puts [exec cat $reports/10_eco_clock_srams.txt]

# register clock pins with a slow edge at SS, or an arrival far from the
# register mean. The tree builder can hang a register straight on an upper
# tree net far from its driver, or on a leaf of the SRAM feeds. Such a register
# moves to the leaf net of its own branch whose nearest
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

# the moves, and the touched nets routed again. The ECO stage then repairs
# timing and hold on the extraction of this database, so that it times the
# moved pins on their new wires.
if {[llength $sram_rehangs] || [llength $clock_moves]} {
  global_route -start_incremental
  set moved_nets {}
  foreach entry [concat $sram_rehangs $clock_moves] {
    lassign $entry iterm net
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    dict set moved_nets [$old getName] $old
    dict set moved_nets [$net getName] $net
  }

  # a reroute of an upper tree net can leave violations against wires it did
  # not rip up, which further routes of the nets across them did not clear
  # (run r23: 31 on M6). After two routes they are left to the ECO stage,
  # whose own route must clear them.
  set eco_route_attempts 2
  if {[catch {route_touched_nets [dict values $moved_nets] 10_eco_clock} message]} {
    if {![string match "10_eco_clock: * violations on * nets after * routes" $message]} {
      error $message
    }
    puts "$message, left to the ECO stage"
  }
  check_placement -verbose
} else {
  puts "10_eco_clock: no SRAM feed or register clock pin to move"
}
write_db $out/10_eco_clock.odb
