# Parasitics of a routed database at nominal, in a session of their own,
# since extraction drops the router's patches from the database it reads

source flow/setup.tcl

read_db [setting EXTRACT_DB $build/7_route.odb]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
write_spef [setting EXTRACT_SPEF $build/7_route.spef]
stage_done extract
