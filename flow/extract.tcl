# Extraction of a routed database into SPEF, in a session of its own: extraction reorders the
# database's wires into a form that the detailed router then reads as millions of violations
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
