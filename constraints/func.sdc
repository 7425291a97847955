source /opt/signoff/sdc.tcl

# clock
# the period of the speed grade: GRADE names the sign-off configuration,
# from the flow's environment or the configuration's mode variables, and is
# the 850 MHz grade where it is not given
if {[info exists ::env(GRADE)]} {
  set grade $::env(GRADE)
} else {
  set grade simtile
}
set clock_period [dict get {simtile 1176 simtile_1ghz 1000} $grade]
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# scan_en is held low in functional mode. The flow sets ::scan_en_free to
# leave it unconstrained here, so that hold repair also sees the shift paths.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the fakeram views are typical only, so they carry twice the derate
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

set outside [at_mean_arrival clk]

# load link
set load_inputs [get_ports {ld_valid ld_first ld_data[*]}]
set_input_delay {*}$outside -max 530 $load_inputs
set_input_delay {*}$outside -min 0 $load_inputs
set_output_delay {*}$outside -max 470 [get_ports ld_ready]
set_output_delay {*}$outside -min 0 [get_ports ld_ready]

# result link
set result_outputs [get_ports {res_valid res_first res_data[*]}]
set_output_delay {*}$outside -max 470 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs
set_input_delay {*}$outside -max 530 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]

# reset
set_input_delay {*}$outside -max 530 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
# rst_n is asynchronous at the pin and reaches only the first stage of the
# reset synchronizer. Its hold check has no meaning there, and one period
# from the pin, clock latency aside, bounds the wire to that stage.
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clock_period

# test ports
set test_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 530 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 470 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
