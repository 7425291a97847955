# Kept as it ran at commit 6ad1400 (release 1.3, run r22) as flow/2x2/after/eco.tcl, the step
# after simtile_2x2's ECO stage. The clock step flow/eco_clock.tcl now makes this move for
# every level on the register's own clock branch, so neither make nor CI runs this file.
# simtile_2x2, after the grade's ECO: register clock pins with a slow edge
# move to the nearest leaf of the tree
source flow/eco1_common.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# slews on the extraction of the route, which the ECO leaves for these wires
read_spef -corner SS $out/10_detail_route.spef
set scene [list [sta::find_scene SS]]
set report [open $reports/10_eco_clock_slew.txt w]
set slow {}
foreach pin [get_pins -hierarchical */CLK] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {![string match *DFF* [[$inst getMaster] getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set slew 0.0
  foreach edge {rise fall} {
    set slew [expr {max($slew, [[lindex [$pin vertices] 0] slew_scenes_string $edge $scene max 0 3])}]
  }
  if {$slew > $eco_clock_slew_limit} {
    lappend slow [list $iterm $slew]
  }
}
puts $report "[llength $slow] register clock pins over $eco_clock_slew_limit ps at SS"

set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [regexp $eco_clock_leaf_pattern [[$driver getInst] getName]]} {
    lappend leaves $net
  }
}
set touched {}
global_route -start_incremental
foreach entry $slow {
  lassign $entry iterm slew
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set best {}
  foreach net $leaves {
    foreach sink [$net getITerms] {
      lassign [[$sink getInst] getLocation] sink_x sink_y
      set distance [expr {(abs($sink_x - $x) + abs($sink_y - $y)) / double($dbu)}]
      if {$best eq {} || $distance < [lindex $best 1]} {
        set best [list $net $distance]
      }
    }
  }
  set old [$iterm getNet]
  lassign $best net distance
  $iterm disconnect
  $iterm connect $net
  dict set touched [$old getName] $old
  dict set touched [$net getName] $net
  puts $report [format "%s: %.1f ps from %s, to %s, %.1f um from its nearest pin" [$inst getName] $slew \
    [$old getName] [$net getName] $distance]
}
close $report
puts [exec cat $reports/10_eco_clock_slew.txt]
if {[dict size $touched]} {
  route_touched_nets [dict values $touched] 10_eco_clock
  check_placement -verbose
  write_db $out/10_eco.odb
}
