source flow/common.tcl
source flow/settings/finish.tcl

# in a session of its own, because extraction drops the router's patches
# from the wires it reads
read_kit SS
read_db $::env(EXTRACT_DB)
set_wire_estimates
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(EXTRACT_SPEF)
