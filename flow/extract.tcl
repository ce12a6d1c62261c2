# Parasitics of a routed database (env ODB) into a SPEF (env SPEF), in a session of its own because
# extraction drops the router's patches from the database in memory
source flow/platform.tcl
set_thread_count 4

read_db $::env(ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
