# a placed database with one bank turned, one result pin on the north edge, the
# column partials standing on the row state and a signal wire on M8, which
# check_floorplan must reject
set placed_file $::env(PLACED_DB)
set bad_file $::env(BAD_DB)
read_db $placed_file

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match {u_quadrant_nw.g_bank*1*.u_sram.u_macro} [string map {\\ {}} [$inst getName]]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setPlacementStatus FIRM
  }
}

set row_state [$block findInst u_lse_unit.u_row_state.u_macro]
set column_partials [$block findInst u_lse_unit.u_column_partial.u_macro]
$column_partials setPlacementStatus PLACED
$column_partials setLocation [[$column_partials getBBox] xMin] [[$row_state getBBox] yMax]
$column_partials setPlacementStatus FIRM

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
place_pin -pin_name res_valid -layer M5 \
  -location [list [expr {[$die xMax] / $dbu / 2}] [expr {[$die yMax] / $dbu}]] \
  -pin_size {0.024 0.240} -force_to_die_boundary -placed_status

# a signal wire on M8, above the routing layers
set tech [[ord::get_db] getTech]
set net [[$block findBTerm res_valid] getNet]
set wire [$net getWire]
if {$wire eq "NULL"} {
  set wire [odb::dbWire_create $net]
}
set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath [$tech findLayer M8] ROUTED
$encoder addPoint [expr {20 * $dbu}] [expr {20 * $dbu}]
$encoder addPoint [expr {40 * $dbu}] [expr {20 * $dbu}]
$encoder end

write_db $bad_file
