# Global placement, then scan chains stitched by where the registers landed
source flow/settings.tcl
source flow/common.tcl
set_thread_count $::env(THREADS)

open_stage $result_dir/2_floorplan.odb

global_placement -density $place_density -timing_driven
source flow/scan_chains.tcl
global_connect

estimate_parasitics -placement
report_stage 3_place_global
write_db $result_dir/3_place_global.odb
