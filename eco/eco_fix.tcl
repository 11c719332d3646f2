# ECO, last pass: slews and loads on the second pass's routed wires, with no
# hold repair. In E6 the second pass's own hold cell hold48861 was routed to
# 1.54 ns into the estimator's multiplier, behind a net that the pass had
# timed on a placement estimate. The routed repair takes the delay cell's
# net with a buffer at its output, so hold only gains.
source eco/eco_common.tcl

open_eco_pass $eco_dir/7_eco_second.odb $eco_dir/7_eco_second.spef 7_eco_fix_before
repair_routed $routed $route_repair_slew_margin
unset_dont_use $weak_buffers
report_stage 7_eco_fix_repair_design

release_tree
set restored [restore_unfitting]
legalize
report_changes 7_eco_fix
route_touched_nets $routed 7_eco_fix legalize

write_db $eco_dir/7_eco.odb
write_def $eco_dir/7_eco.def
write_verilog $eco_dir/7_eco.v
write_verilog -include_pwr_gnd $eco_dir/7_eco.pwr.v
