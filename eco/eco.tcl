# ECO on the routed base: hold at 60 ps of uncertainty, slews within 0.8 ns
source flow/settings.tcl
source flow/common.tcl
source flow/repair_routed.tcl
set_thread_count $::env(THREADS)

set eco_dir $result_dir/eco
set report_dir $eco_dir/reports
file mkdir $report_dir

set ::clock_tree_built 1
open_stage $result_dir/6_final.odb
read_sdc eco/fruitane_jdm_eco.sdc
set block [ord::get_db_block]
start_routed_repair $eco_dir/6_final.spef 7_eco_before

# Cells as routed
set routed [placement_records]

# Flops keep their size, SRAMs have none to change, and the clock nets are
# kept from the repair, so the tree stays as it is. Other start cells may be
# resized. No instance is set dont_touch: the resizer refuses to buffer a net
# with a dont_touch load (ODB-1211) and stops with RSZ-3006.
set flop_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isSequential]} {
      lappend flop_masters [$master getName]
    }
  }
}
set_dont_use $flop_masters
set kept_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}
puts "ECO: [llength $flop_masters] flop masters and [llength $kept_nets] clock nets kept"

# A resized start cell that no longer fits where it stands, beside unchanged
# cells and within its row, would be moved by the legalizer. It goes back to
# its old size instead.
proc restore_unfitting {} {
  global block routed
  set rows [row_spans $block]
  lassign [routed_neighbours $block $routed] neighbours macros
  set restored {}
  dict for {row cells} $neighbours {
    foreach inst $cells {
      set name [$inst getName]
      set master [lindex [dict get $routed $name] 2]
      if {$master eq [[$inst getMaster] getName] || [fits_where_it_stands $inst $rows $neighbours $macros]} continue
      $inst swapMaster [[ord::get_db] findMaster $master]
      lappend restored $name
    }
  }
  return $restored
}

# Repair buffers are X4 and up. The repair sizes them for a placement
# estimate, and on R6's database a new net in the trellis rooms was routed at
# three times its span, where a buf_1 took 1.3 ns and cost 0.4 ns of setup.
# The delay cells are barred here as well. With only the small buffers
# barred, the repair took delay cells as buffers, and F8's ECO got them on
# seven fanout splits and three long wires (2.2 ns on its worst path). The
# hold repair below gets them back.
set weak_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_dont_use $weak_buffers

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
  read_sdc eco/fruitane_jdm_eco.sdc
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $eco_hold_buffer_percent
  report_stage 7_eco_hold_$mode
}

# Nets of the new hold cells on their routed wires, which in Z1's trial gave
# the worst slew of the ECO (1.81 ns)
repair_routed $routed $route_repair_slew_margin

foreach net $kept_nets {
  $net setDoNotTouch 0
}
set restored [restore_unfitting]

# Only new cells are legalized. Start cells, resized ones too, are locked for
# the legalizer and released after it. Left free, a resized cell that fits
# where it stands was still moved to make room for a new one.
proc legalize {} {
  global block routed detail_max_displacement
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $routed [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement -max_displacement $detail_max_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize

# Resized and moved start cells, of which there must be no moved one
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed $name]} continue
  lassign [dict get $routed $name] location orient master
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    lappend moved $name
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $routed]}]
puts "ECO: $added cells added, [llength $resized] resized, [llength $moved] moved"
set handle [open $report_dir/7_eco.moved.txt w]
puts $handle [join $moved \n]
close $handle

route_touched_nets $routed 7_eco legalize

write_db $eco_dir/7_eco.odb
write_def $eco_dir/7_eco.def
write_verilog $eco_dir/7_eco.v
write_verilog -include_pwr_gnd $eco_dir/7_eco.pwr.v
