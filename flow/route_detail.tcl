# Detailed route, with another antenna round where the routed wires need it
source flow/settings.tcl
source flow/common.tcl
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
open_stage $result_dir/5_route_global.odb
if {![grt::have_routes]} {
  error "5_route_global.odb holds no global routes"
}

set route_args [list -output_drc $report_dir/5_route_detail.drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args

# Diodes need free sites, so the fill next to them goes first
set round 0
while {[check_antennas -report_file $report_dir/5_route_detail.antennas.txt] && $round < $antenna_rounds} {
  remove_fillers
  repair_antennas $antenna_cell -iterations 1 -ratio_margin $antenna_ratio_margin
  detailed_placement -max_displacement $detail_max_displacement
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $report_dir/5_route_detail.antennas.txt

write_db $result_dir/5_route_detail.odb
