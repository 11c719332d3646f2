# ECO on the routed base, first pass: hold at 60 ps of uncertainty, slews
# within 0.8 ns. A second pass (eco/eco_second.tcl) repairs the wires of its
# new cells once they are routed and extracted.
source eco/eco_common.tcl

open_eco_pass $result_dir/6_final.odb $eco_dir/6_final.spef 7_eco_before

# The routed wires first, while every net still has its extracted
# parasitics. A resize that repair_design undoes for lack of room leaves its
# nets on the placement estimate, which hid 31 of Z1's detoured nets.
repair_routed $routed $route_repair_slew_margin

# Slews and loads on the flow's constraints, with the test controls free
repair_design -slew_margin $route_repair_slew_margin -cap_margin $route_repair_cap_margin
set restored [restore_unfitting]
puts "ECO: [llength $restored] resized cells did not fit and keep their old size"

# Their nets are buffered in a second pass, in which logic cells keep their
# size. A buffer of the base resized there that does not fit goes back too.
if {[llength $restored] > 0} {
  set logic_masters {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set name [$master getName]
      if {[regexp {^sg13g2_(buf|dlygate)} $name] || $name in $dont_use_cells || $name in $flop_masters} continue
      lappend logic_masters $name
    }
  }
  set_dont_use $logic_masters
  repair_design -slew_margin $route_repair_slew_margin -cap_margin $route_repair_cap_margin
  set restored [restore_unfitting]
  puts "ECO: [llength $restored] resized cells did not fit in the second pass and keep their old size"
  unset_dont_use $logic_masters
}
unset_dont_use $weak_buffers

# Slews and loads that only the routed wires show
repair_routed $routed $route_repair_slew_margin
report_stage 7_eco_repair_design

# Hold in each sign-off mode, never at the cost of setup. The flow's margin
# is kept: with 30 ps, seven endpoints on R6's database still missed by up to
# 57 ps once routed.
set eco_hold_buffer_percent 2
foreach mode {func shift} {
  read_constraints $mode
  add_eco_figures
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $eco_hold_buffer_percent
  report_stage 7_eco_hold_$mode
}

# Nets of the new hold cells on their routed wires, which in Z1's trial gave
# the worst slew of the ECO (1.81 ns)
repair_routed $routed $route_repair_slew_margin

release_tree
set restored [restore_unfitting]
legalize
report_changes 7_eco_first
route_touched_nets $routed 7_eco_first legalize

write_db $eco_dir/7_eco_first.odb
