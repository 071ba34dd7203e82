# Extraction of a routed database

read_db $::env(VD_EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VD_EXTRACT_SPEF)
