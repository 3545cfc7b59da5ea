foreach library $::env(LIBS) { read_liberty $library }
read_db $::env(DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The kit's extraction rules hold one model, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(SPEF)
