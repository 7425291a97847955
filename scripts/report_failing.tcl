# failing setup endpoints at SS of a stage database, a line each with the
# startpoint and slack of the worst path, for scripts/failing_classes.py
source flow/common.tcl
source flow/corners.tcl
source flow/settings/cts.tcl
source scripts/check_common.tcl

set checked_file $::env(CHECKED_DB)
set spef_file [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : ""}]
set clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] ? $::env(CLOCK_TREE_BUILT) : 1}]

read_kit_corners $corners
read_db $checked_file
read_constraints $clock_tree_built
set_wire_estimates
if {$spef_file ne ""} {
  foreach corner $corners {
    read_spef -corner $corner $spef_file
  }
  set parasitics "$spef_file at every corner"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "estimated from the global route"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "parasitics: $parasitics"
puts "worst setup slack at SS: [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]] ps"
report_checks -path_delay max -corner SS -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 \
  -format summary -digits 1 > $::env(FAILING_FILE)
