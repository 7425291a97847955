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

# cells as they stand, to find what the repair adds, resizes or moves
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# repair on the extracted wires, then legalize with the untouched cells held
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization

# hold buffers can drive slow edges into long scan enable branches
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

detailed_route -output_drc $reports/10_eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
check_placement -verbose
write_db $out/10_eco.odb
