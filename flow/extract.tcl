# Parasitics of one database, in a session of its own, because extraction
# drops the router's patches from the database in memory
source [file join [file dirname [info script]] config.tcl]

read_db $::env(EXTRACT_DATABASE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
