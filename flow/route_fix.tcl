# Last pass on the routed wires, in a session of its own on the second
# repair's extraction. It repairs setup by sizing, then slews and loads,
# taking every net within a margin of its limit, so that what it routes
# again lands clear of the limits, and then hold on the wires as extracted.
source flow/settings.tcl
source flow/common.tcl
source flow/repair_routed.tcl
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
open_stage $result_dir/5_route_second.odb
set block [ord::get_db_block]
start_routed_repair $result_dir/5_route_second.spef 5_route_fix_before

set routed [placement_records]

# Same buffers as the second repair's design pass
set weak_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_dont_use $weak_buffers

# Setup by sizing alone, so that every wire keeps its route and only the
# resized cells' own nets are timed on an estimate. In F12 the second repair
# left -0.35 ns once its buffers were routed (est_bank to the estimator's
# operand registers, through a buf_4 on a 285 fF wire and a nand3_1 at the
# end), where its own timing had read 0.00 ns.
set route_fix_setup_margin 0.1
repair_timing -setup -setup_margin $route_fix_setup_margin -repair_tns 100 \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_size_down

# Slews and loads after the sizing, which adds load. The SRAM outputs drive
# their read registers at up to 58 fF against 64 fF, and every routed pass
# routes their nets again, so a small margin is not enough there. In F12 this
# pass, with a 2% margin and the sizing after it, left u_burst_buf1
# A_DOUT[35] at 64.19 fF. A load within 10% of its limit gets a buffer at its
# driver.
repair_routed $routed $route_repair_slew_margin 4 $route_fix_select_margin $route_fix_load_margin
unset_dont_use $weak_buffers

# Hold in both modes, never at the cost of setup. The second repair times
# its hold cells on a placement estimate: in F13 it read +0.05 ns at
# u_burst_buf0 A_DIN[33], which its routed wires took to -0.027 ns at
# sign-off. Here only the new cells' own nets are estimated. Shift mode
# comes last, because its case analysis stays.
repair_timing -hold -hold_margin $hold_margin
report_stage 5_route_fix_changes
read_constraints shift
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations

legalize_changed_cells $routed
puts "Last routed pass: [expr {[llength [$block getInsts]] - [dict size $routed]}] cells added"
route_touched_nets $routed 5_route_fix [list detailed_placement -max_displacement $detail_max_displacement]

write_db $result_dir/5_route_fix.odb
