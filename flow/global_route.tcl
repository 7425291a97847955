source flow/common.tcl
source flow/corners.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl

read_kit_corners $corners
read_db $out/8_cts.odb
read_constraints 1
set_wire_estimates
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $reports/9_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage 9_global_route_before_repair
report_corners 9_global_route_before_repair

# repair on the routed estimates, then route the nets that moved
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin -max_utilization $max_utilization
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $route_hold_margin -max_utilization $max_utilization
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/9_congestion_repair.rpt

check_placement -verbose

# ASAP7's technology LEF has no antenna rules, so there is nothing to repair
set antenna_rules 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    incr antenna_rules
  }
}
if {$antenna_rules} {
  repair_antennas -iterations 5
  check_placement -verbose
} else {
  puts "no antenna rules in the technology LEF, repair_antennas skipped"
}

estimate_parasitics -global_routing
write_db $out/9_global_route.odb
report_stage 9_global_route
report_corners 9_global_route
write_image 9_global_route
