# Quick global route of the placed design, for congestion only; nothing is saved
source flow/settings.tcl
source flow/common.tcl
set_thread_count $::env(THREADS)

open_stage $result_dir/3_place_detail.odb
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $report_dir/3_route_estimate.congestion.rpt
estimate_parasitics -global_routing
report_stage 3_route_estimate
