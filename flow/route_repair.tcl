# Repair on the routed design's extracted parasitics, then an incremental route.
# Sourced by route_detail.tcl, because the extraction drops the router's
# patches from the database in memory, and only the router's own copy of the
# routed design keeps them. In a new session that extracts first, the
# incremental route began with 1.4 million violations (M2).
source flow/repair_routed.tcl
set block [ord::get_db_block]

# Extraction with the kit's rules, as for the final database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $result_dir/5_route_repair.before.spef

# Fill goes and the incremental route opens before any parasitics are set,
# because the repair refuses parasitics that an edit has made stale (EST-0104).
remove_fillers
global_route -start_incremental

# Placement is named as the source of parasitics, so that the nets which the
# repair changes are timed on placement estimates instead of bare pins, and
# every routed net is timed on its extracted values. The design as a whole is
# not estimated, for the reason given at start_routed_repair.
est::set_parasitics_src placement
read_corner_spef $result_dir/5_route_repair.before.spef
report_stage 5_route_repair_before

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
remove_buffer_chains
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
