source flow/settings/kit.tcl

set out $::env(STAGE_DIR)
set reports $::env(REPORT_DIR)
set_thread_count $::env(THREADS)

proc read_kit {corner} {
  source $::platform_dir/liberty_suppressions.tcl
  read_lef $::tech_lef
  foreach file $::cell_lefs {
    read_lef $file
  }
  foreach file $::sram_lefs {
    read_lef $file
  }
  foreach file [concat [liberty_files $corner] $::sram_libs] {
    read_liberty $file
  }
}

# once the tree is built, the constraints are read again with the tree's latencies
proc read_constraints {{clock_tree_built 0}} {
  set ::clock_tree_built $clock_tree_built
  set ::scan_en_free 1
  read_sdc constraints/func.sdc

  # scan_en changes only while the clock is stopped. Its setup paths go,
  # and its hold paths stay for the repair of the shift paths.
  set_false_path -setup -from [get_ports scan_en]
}

# wire estimates: the kit's layers, M8 and M9 at the extraction rules' resistance
# because the kit gives them none, and the clock on M5, where the tree will run,
# in place of the kit's pessimistic average
proc set_wire_estimates {} {
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
  set_wire_rc -clock -layer M5
}

proc write_image {name {content cells}} {
  set directory $::env(STAGE_DIR)/images
  file mkdir $directory
  write_def $directory/$name.def
  exec -ignorestderr $::env(PYTHON_EXE) flow/image.py $directory/$name.def $directory/$name.png $content
}

proc report_stage {name {parasitics 0}} {
  if {$parasitics} {
    estimate_parasitics -placement
  }
  set file $::reports/$name.timing.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $file
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $file
  report_wns -digits 1 >> $file
  report_tns -digits 1 >> $file
  report_worst_slack -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_design_area >> $file
  puts "$name: wns [format %.1f [sta::worst_slack -max]] ps, tns [format %.1f [sta::total_negative_slack -max]] ps"
}
