source flow/common.tcl
source flow/corners.tcl
source flow/settings/cts.tcl
source flow/settings/finish.tcl

read_kit_corners $corners
read_db $out/10_eco.odb
read_constraints 1
set_wire_estimates

filler_placement $fill_cells
check_placement -verbose
global_connect

# database, DEF and netlist before extraction, which drops the router's patches
write_db $out/11_final.odb
write_def $out/11_final.def
set removed {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach pattern $physical_cells {
      if {[string match $pattern [$master getName]]} {
        lappend removed [$master getName]
      }
    }
  }
}
write_verilog -remove_cells $removed $out/11_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/11_final.spef
foreach corner $corners {
  read_spef -corner $corner $out/11_final.spef
}

report_stage 11_final
report_corners 11_final
report_clock_skew -setup -digits 1 > $reports/11_final_skew.txt
report_clock_skew -hold -digits 1 >> $reports/11_final_skew.txt
write_image 11_final wires
