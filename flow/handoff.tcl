source flow/common.tcl
source flow/corners.tcl
source flow/settings/cts.tcl

# one corner a session, since with several loaded the fast view takes the
# slow corner's clock-to-output
set corner $::env(CORNER)
read_kit_corners $corner
read_db $out/11_final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_wire_estimates
read_spef -corner $corner $out/11_final.spef

# the link partners' drive stays out of the arcs
set_input_transition 10 [all_inputs]

write_timing_model -scene $corner -library_name simtile_$corner -cell_name simtile $out/simtile_$corner.lib

if {$corner eq [lindex $corners 0]} {
  write_abstract_lef -bloat_occupied_layers $out/simtile_abstract.lef
  write_sdc -no_timestamp -digits 1 $out/simtile.sdc
}
