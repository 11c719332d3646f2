# Parasitics of a routed database, extracted with the kit's rules
source flow/settings.tcl
source flow/common.tcl
set_thread_count $::env(THREADS)

# The extraction drops the router's patches from the database in memory, so
# it runs in a session of its own that writes no database.
load_views
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file mkdir [file dirname $::env(EXTRACT_SPEF)]
write_spef $::env(EXTRACT_SPEF)
