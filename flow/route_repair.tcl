# Repair on the routed wires, extracted in a session of their own, then an
# incremental route. The repair has a session of its own as well, because
# while the router's design is held in memory every edit also updates its pin
# access. With the repair in the routing session, F14, F14b and F15a stopped
# on signal 11 in the incremental global route, inside that update
# (FlexPA::genInstRowPattern). The second repair, always in a session of its
# own, never did.
source flow/settings.tcl
source flow/common.tcl
source flow/repair_routed.tcl
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
open_stage $result_dir/5_route_detail.odb
set block [ord::get_db_block]
start_routed_repair $result_dir/5_route_detail.spef 5_route_repair_before

# Cells as routed, to find the nets that the repair touches
set routed [placement_records]

# Slew and capacitance first, on the routed wires and then on the flow's
# estimate, then setup, then hold with its margin. repair_design sizes a net
# by its Steiner tree, and in F6 nearly every pin that sign-off found over
# the slew limit sat on a net routed round a macro at three to ten times its
# span (est_train_a[8]: 2,715 um for a span of 372 um).
repair_routed $routed $route_repair_slew_margin
repair_design -slew_margin $route_repair_slew_margin -cap_margin $route_repair_cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal

# Rebuffer chains stay after routing. In a session opened on a routed
# database remove_buffers stops on GRT-0703 (no route segment at the pin
# position) when it joins two nets, whether the rebuffer cells were made in
# that session (F14's probe) or routed before it (F15's second repair). The
# routed repairs add few buffers (14 in F15's), so their chains are short.

# Hold buffers may not break setup here. With that allowed, R4's 103 hold
# buffers sat on drivers shared with the trellis's setup paths and took WNS
# from -1.75 to -4.78 ns. They must also leave setup room for their own
# wires, which are timed on a placement estimate here. In F8 this pass put
# seven delay cells in series on one operand-to-partial-sum path, which
# still missed setup by 0.63 ns after a second repair on its routed wires
# (M6). Hold that this margin leaves open is taken by that second repair.
set route_hold_setup_margin 0.2
repair_timing -hold -hold_margin $hold_margin -setup_margin $route_hold_setup_margin
# A second pass takes the endpoints that the first one left. In F6 it
# stopped (RSZ-0064) with 51 endpoints under the margin, among them the four
# SRAM address pins that sign-off found short at fast. A pass on F6's final
# database lifted u_white1 A_ADDR[5] from +0.022 to +0.269 ns.
repair_timing -hold -hold_margin $hold_margin -setup_margin $route_hold_setup_margin
report_stage 5_route_repair_changes

# Shift mode holds the test controls and has its own port budgets, so scan_out
# and the chain links get a hold pass of their own. It comes last, because
# reading the shift constraints leaves their case analysis in place.
read_constraints shift
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations

# Nets of the new hold cells on their routed wires
repair_routed $routed $route_repair_slew_margin

legalize_changed_cells $routed
route_touched_nets $routed 5_route_repair [list detailed_placement -max_displacement $detail_max_displacement]

write_db $result_dir/5_route_repair.odb
