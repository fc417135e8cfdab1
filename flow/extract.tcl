# Extraction of a routed database
source flow/common.tcl

read_libraries 0
read_db $::env(EXTRACT_DB)
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
