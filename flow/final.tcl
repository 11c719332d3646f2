# Final database, DEF and netlists, with extracted timing of both modes
source flow/settings.tcl
source flow/common.tcl
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
open_stage $result_dir/5_route_fix.odb
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

write_db $result_dir/6_final.odb
write_def $result_dir/6_final.def
write_verilog $result_dir/6_final.v
write_verilog -include_pwr_gnd $result_dir/6_final.pwr.v

# Timing on extracted parasitics, for the run records. signoff extracts again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $result_dir/6_final.spef
read_corner_spef $result_dir/6_final.spef
report_stage 6_final
