set top simtile
# the functional period of the grade, as constraints/func.sdc gives it
set clock_period_ps [dict get {simtile 1176 simtile_1ghz 1000} $grade]

# flops and tie cells come from the first flavor
set flop_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set slvt_share_limit 0.35

set abc_script flow/abc.script
# four BUFx2 inputs on every mapped output
set abc_output_load 3.9
set adder_map +/choices/kogge-stone.v
