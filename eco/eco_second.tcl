# ECO, second pass: the first pass's new cells on their routed wires. The
# first pass times the nets that it makes on a placement estimate, and the
# router took some of them far round. On F9's base the sign-off command read
# 1.47 ns at the output of a hold cell that the first pass had added (E5),
# where the pass had seen no net over 0.8 ns. This pass reads the first
# pass's wires extracted in a session of their own, as the base's second
# repair does, and repairs slews, loads and hold on them.
source eco/eco_common.tcl

open_eco_pass $eco_dir/7_eco_first.odb $eco_dir/7_eco_first.spef 7_eco_second_before
repair_routed $routed $route_repair_slew_margin
unset_dont_use $weak_buffers
report_stage 7_eco_second_repair_design

# Hold in each sign-off mode on the routed wires, never at the cost of setup
# as the pass times it. Its new cells' wires are timed on a placement
# estimate: in E6 one of its seven hold cells (hold48861) was routed to a
# slew of 1.53 ns into the estimator's multiplier, where setup went from
# -0.55 to -0.91 ns. With a setup margin of 0.2 ns it still inserted seven
# cells and matched E6's figures (E7), so no margin is kept.
foreach mode {func shift} {
  read_constraints $mode
  add_eco_figures
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1
  report_stage 7_eco_second_hold_$mode
}
repair_routed $routed $route_repair_slew_margin

release_tree
set restored [restore_unfitting]
legalize
report_changes 7_eco_second
route_touched_nets $routed 7_eco_second legalize

write_db $eco_dir/7_eco_second.odb
