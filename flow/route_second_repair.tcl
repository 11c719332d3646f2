# Second repair on the routed wires, in a session of its own after the route
# repair's cells are routed. The route repair times the nets that it makes on
# a placement estimate, and the router took a few of them round a macro. In
# F8 the net of one hold cell (hold47244) ran 1,390 um round u_pinv1 for a
# span of 240 um, and the final database read -1.91 ns where the repair had
# left 0.00 ns. This pass sees those wires extracted. On F8's final database
# it took setup to -0.63 ns and hold to +0.010 ns (M6).
source flow/settings.tcl
source flow/common.tcl
source flow/repair_routed.tcl
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
open_stage $result_dir/5_route_repair.odb
set block [ord::get_db_block]
start_routed_repair $result_dir/5_route_repair.spef 5_route_second_before

set routed [placement_records]

# The design repair may not use the small buffers or the delay cells. With
# only buf_1 and buf_2 barred it took delay cells as buffers, and on F8's
# final database one of them split a 336 fF load and read -2.48 ns (M5).
# The hold repair gets them back.
set weak_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_dont_use $weak_buffers
repair_routed $routed $route_repair_slew_margin
repair_design -slew_margin $route_repair_slew_margin -cap_margin $route_repair_cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
unset_dont_use $weak_buffers

repair_timing -hold -hold_margin $hold_margin
report_stage 5_route_second_changes

# Shift mode last, as in the route repair, because its case analysis stays
read_constraints shift
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
repair_routed $routed $route_repair_slew_margin

legalize_changed_cells $routed
puts "Second repair: [expr {[llength [$block getInsts]] - [dict size $routed]}] cells added"
route_touched_nets $routed 5_route_second [list detailed_placement -max_displacement $detail_max_displacement]

write_db $result_dir/5_route_second.odb
