# Global placement, then scan chains stitched by where the registers landed
source flow/settings.tcl
source flow/common.tcl
set_thread_count $::env(THREADS)

open_stage $result_dir/2_floorplan.odb

# Routability-driven as well: placed for timing alone, the trellis rooms
# left the global router short of tracks, and it sent local nets of the
# path-metric adders round them for up to 3 mm (R6). The placer sees the same
# layer adjustments as the router.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_placement -density $place_density -timing_driven -routability_driven
source flow/scan_chains.tcl
global_connect

estimate_parasitics -placement
report_stage 3_place_global
write_db $result_dir/3_place_global.odb
