# Timing of a stage's database in one of the sign-off modes, clocks ideal
source flow/settings.tcl
source flow/common.tcl
set_thread_count $::env(THREADS)

set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
open_stage $result_dir/$stage.odb $mode
estimate_parasitics -placement
report_stage $stage.$mode
