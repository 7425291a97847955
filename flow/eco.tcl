source flow/common.tcl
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

# timing on the wires as extracted before this session
foreach corner $corners {
  read_spef -corner $corner $out/10_detail_route.spef
}
report_stage 10_eco_before
report_corners 10_eco_before

# a database that misses nothing passes unchanged
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
foreach corner $corners {
  if {[sta::worst_slack_scene [sta::find_scene $corner] min] < 0} {
    incr misses
  }
  if {$eco_setup_margin ne {} && [sta::worst_slack_scene [sta::find_scene $corner] max] < 0} {
    incr misses
  }
}
if {!$misses} {
  puts "10_eco: no setup, hold, slew or capacitance miss, the routed database passes unchanged"
  write_db $out/10_eco.odb
  exit
}

# cells as they stand, to find what the repair adds, resizes or moves
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# repair on the extracted wires, then legalize with the untouched cells held
global_route -start_incremental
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
proc unchanged {inst} {
  set name [$inst getName]
  return [expr {[dict exists $::before $name]
                && [dict get $::before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]}]
}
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
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "10_eco: $changed cells added, resized or moved, [dict size $nets] nets to route again"
global_route -end_incremental

# the router can find an untouched pin beside a new cell without access
# (DRT-1231) and stop. That pin's net then loses its wires and the route runs
# again.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $reports/10_eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
  } message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt >= $eco_route_attempts || ![regexp {Pin (\S+) does not have access point} $output -> pin]} {
    error $message
  }
  set net [[$block findITerm $pin] getNet]
  puts "10_eco: $pin has no access point, [$net getName] is routed again"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
check_placement -verbose
write_db $out/10_eco.odb
