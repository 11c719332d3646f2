# Clock tree, SRAM clock advance, then setup and hold repair at both corners
source flow/settings.tcl
source flow/common.tcl
set_thread_count $::env(THREADS)

open_stage $result_dir/3_place_detail.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The SRAMs' clock pins leave the tree builder, which would otherwise balance
# them against the registers. They are hung on the finished tree below.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm A_CLK]
  lappend srams [list $inst [$pin getNet]]
  $pin disconnect
}

# Helpers for the passes round the tree: sides of a macro are judged from
# pin positions, and a connection is blocked when both of its L-shaped
# routes cross a macro.
proc tree_cell {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]}]
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# Macro boxes, less a micron all round, for the crossing test
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] + $dbu}] [expr {[$box yMin] + $dbu}] \
    [expr {[$box xMax] - $dbu}] [expr {[$box yMax] - $dbu}]]
}

proc segment_crosses_macro {x1 y1 x2 y2} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box left bottom right top
    if {$y1 == $y2} {
      if {$y1 > $bottom && $y1 < $top && min($x1, $x2) < $right && max($x1, $x2) > $left} {
        return 1
      }
    } elseif {$x1 > $left && $x1 < $right && min($y1, $y2) < $top && max($y1, $y2) > $bottom} {
      return 1
    }
  }
  return 0
}

# A connection is blocked when both of its L-shaped routes cross a macro
proc blocked {x1 y1 x2 y2} {
  return [expr {([segment_crosses_macro $x1 $y1 $x2 $y1] || [segment_crosses_macro $x2 $y1 $x2 $y2]) &&
    ([segment_crosses_macro $x1 $y1 $x1 $y2] || [segment_crosses_macro $x1 $y2 $x2 $y2])}]
}

# A buffer of the given cell at the centre of a group of {sink x y} entries,
# driving those sinks from the net. Returns the centre in um.
proc group_buffer {net group cell buffer_name net_name} {
  global dbu
  set sum_x 0
  set sum_y 0
  set pins {}
  foreach entry $group {
    lassign $entry sink x y
    incr sum_x $x
    incr sum_y $y
    lappend pins [get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
  }
  set count [llength $group]
  set location [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]]
  insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $pins \
    -buffer_name $buffer_name -net_name $net_name -location $location
  return $location
}

# A unit clock whose registers lie on both sides of a macro gets a buffer for
# each side's registers before the tree is built, so that the tree builder
# makes a tree on each side and balances the two. Built as one tree, the
# estimator's clock crossed u_pinv1 at three levels in F9, each branch wire
# routed round the macro's east end and given a buffer on the far side
# afterwards. The partial-product registers north of the macro then saw their
# clock 0.93 ns after the operand registers south of it that feed them (1.32 ns
# once the route repair had buffered the clock), the route repair filled the
# gap with delay cells, and their setup paths missed by 0.62 ns. The tree
# builder's estimate of each wire is a straight line, so one crossing that it
# can balance replaces three that it could not see. A macro splits a clock
# when at least cts_side_group_min registers lie over it and as many under
# it, within its width. Registers beyond its ends join the nearer side.
proc macro_side_groups {entries} {
  global macro_boxes cts_side_group_min
  foreach box $macro_boxes {
    lassign $box left bottom right top
    set above {}
    set below {}
    set beyond {}
    foreach entry $entries {
      lassign $entry object x y
      if {$x > $left && $x < $right && $y >= $top} {
        lappend above $entry
      } elseif {$x > $left && $x < $right && $y <= $bottom} {
        lappend below $entry
      } else {
        lappend beyond $entry
      }
    }
    if {[llength $above] < $cts_side_group_min || [llength $below] < $cts_side_group_min} continue
    set centres {}
    foreach group [list $above $below] {
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        incr sum_x [lindex $entry 1]
        incr sum_y [lindex $entry 2]
      }
      lappend centres [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
    lassign $centres north south
    foreach entry $beyond {
      lassign $entry object x y
      if {abs($x - [lindex $north 0]) + abs($y - [lindex $north 1]) <= abs($x - [lindex $south 0]) + abs($y - [lindex $south 1])} {
        lappend above $entry
      } else {
        lappend below $entry
      }
    }
    return [list $above $below]
  }
  return {}
}

set side_buffers 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne $clock_gate_cell} continue
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set entries {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    lassign [pin_location $iterm] x y
    lappend entries [list $iterm $x $y]
  }
  foreach group [macro_side_groups $entries] {
    lassign [group_buffer $net $group $clock_side_buffer "clkside_$side_buffers" "clknet_side_$side_buffers"] x y
    puts [format "Clock side buffer clkside_%d: %d registers of %s at (%.0f %.0f)" $side_buffers [llength $group] \
      [$net getName] $x $y]
    incr side_buffers
  }
}
puts "Clock side buffers: $side_buffers"
detailed_placement -max_displacement $detail_max_displacement

# Obstruction awareness is on. Without it the tree builder put branch
# buffers on both sides of a table macro, and the router took each 300 um
# net round the macro's end: in Z1 the read registers of u_pinv0 saw clock
# slews of 2.7 ns and the estimator lost 1.5 ns at global route. With it,
# on the same placement, global route read -0.18 ns (Z2). In R3b, before the
# traceback room was capped, it had put leaf buffers up to 250 um from their
# sinks beside the notch.
#
# Branch points get buffers too. With buffers only every 400 um, the root of
# a small gated subtree drove all its leaf buffers over bare wire, up to 32 of
# them against the fanout limit of 8. The registers' clock arrivals spread
# over 1.26 ns then, and over 0.64 ns with buffers at branch points.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -branching_point_buffers_distance $cts_branch_buffer_distance \
  -repair_clock_nets -obstruction_aware

# The tree builder leaves some of its buffers over a macro or outside the
# core (F9: one at -0.5 um), and the passes below judge sides of a macro
# from cell positions, so the tree is legalized first
detailed_placement -max_displacement $detail_max_displacement

# Each clock gate goes beside the buffers that its output drives, where the
# tree builder rooted its subtree. The gate is an X1 cell, and where placement
# had left it, it drove up to 400 um of wire to that root (0.8 to 2.3 ns).
# The side buffers go beside their subtrees' roots in the same way.
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne $clock_gate_cell && ![string match clkside_* [$gate getName]]} continue
  set x 0
  set y 0
  set count 0
  foreach iterm [[[$gate getFirstOutput] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
    incr count
  }
  $gate setLocation [expr {$x / $count}] [expr {$y / $count}]
}

# Every register and clock gate hangs on a short net. The tree builder leaves
# a few of them on upper nets, whose 0.5 pF of wire gave those clock pins
# slews over 1 ns at the typical corner (F4), where their routes had
# detoured to 2 mm, and a gate moved above leaves its clock pin at the end of
# a long leaf wire. On any clock net whose pins span more than the limit,
# each group of sinks within one cluster diameter gets a leaf buffer of its
# own beside it.
set leaf_limit [expr {$cts_cluster_diameter * $dbu}]
set leaf_count 0

# Greedy clusters of {object x y} entries round the first one left, none of
# them across a macro. The seed always joins its own cluster: a tree buffer
# that the tree builder left over a macro is blocked even from itself, and
# the loop then never ended.
proc place_clusters {entries} {
  global cts_cluster_size leaf_limit
  set clusters {}
  while {[llength $entries]} {
    lassign [lindex $entries 0] seed seed_x seed_y
    set cluster [lrange $entries 0 0]
    set rest {}
    foreach entry [lrange $entries 1 end] {
      lassign $entry object x y
      if {[llength $cluster] < $cts_cluster_size && abs($x - $seed_x) + abs($y - $seed_y) <= $leaf_limit &&
        ![blocked $seed_x $seed_y $x $y]} {
        lappend cluster $entry
      } else {
        lappend rest $entry
      }
    }
    set entries $rest
    lappend clusters $cluster
  }
  return $clusters
}

# Each cluster of sinks on a leaf buffer of its own at its centre
proc leaf_buffers {net entries} {
  global clock_leaf_buffer dbu leaf_count
  foreach cluster [place_clusters $entries] {
    group_buffer $net $cluster $clock_leaf_buffer "clkleaf_$leaf_count" "clknet_sinks_$leaf_count"
    incr leaf_count
  }
}

# A sink on the far side of a macro from its driver gets a leaf buffer on its
# own side. The router takes such a net round the macro's end, and in F6 the
# 16 register clock pins over the slew limit at the typical corner (425 ps)
# all sat on leaf nets routed 1.1 to 1.9 mm round a table or burst macro for
# a span of 250 to 290 um. The long wire then ends on a buffer's input.
#
# Buffers of the tree behind a macro are treated the same way. In F8 the
# estimator's branch clknet_5_7_0 drove three leaf buffers on the far side of
# u_pinv1 over a wire routed round its east end. Their inputs saw 1.49 ns at
# the slow corner, the registers behind them a clock 1.15 ns later than the
# operand registers that feed them, and the hold repair filled that gap with
# delay cells on setup paths.
set isolated 0
set behind 0
set behind_tree 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
  set driver ""
  set sinks {}
  set tree_loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
      continue
    } elseif {[tree_cell $inst]} {
      lappend tree_loads $iterm
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver eq ""} continue
  lassign [pin_location $driver] driver_x driver_y

  set far_tree {}
  foreach load $tree_loads {
    lassign [pin_location $load] x y
    if {[blocked $driver_x $driver_y $x $y]} {
      lappend far_tree [list $load $x $y]
    }
  }
  if {[llength $far_tree]} {
    set before $leaf_count
    leaf_buffers $net $far_tree
    incr behind_tree [expr {$leaf_count - $before}]
  }

  if {![llength $sinks]} continue
  set entries {}
  foreach sink $sinks {
    lassign [pin_location $sink] x y
    lappend entries [list $sink $x $y]
  }
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] > $clock_sink_span_limit * $dbu} {
    set before $leaf_count
    leaf_buffers $net $entries
    incr isolated [expr {$leaf_count - $before}]
    continue
  }
  set far {}
  foreach entry $entries {
    lassign $entry sink x y
    if {[blocked $driver_x $driver_y $x $y]} {
      lappend far $entry
    }
  }
  if {![llength $far]} continue
  set before $leaf_count
  leaf_buffers $net $far
  incr behind [expr {$leaf_count - $before}]
}
puts "Clock sinks moved to leaf buffers of their own: $isolated on wide nets, $behind behind a macro"
puts "Tree buffers behind a macro given a buffer on their side: $behind_tree"

# Port budgets follow the tree, so the constraints are read again now, on
# the tree's parasitics (see read_corner_spef)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement

# Clock arrival at a pin at the slow corner in ns, mean of early and late
proc clock_arrival {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  return [expr {[dict get $times clk_core slow] * 1e9}]
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getMTerm] getName]
    }
  }
  error "[$inst getName] drives nothing"
}

# Takes a trial delay cell out again. remove_buffers is not used, because
# with a name that matches nothing it strips every buffer.
proc unbuffer {cell} {
  set input_net [[$cell findITerm A] getNet]
  set output_net [[$cell findITerm X] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $cell} continue
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output_net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Registers whose data input a net reaches, through repair buffers
proc registers_fed {net} {
  set found {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend found {*}[registers_fed [[$inst findITerm X] getNet]]
    } elseif {[[$load getMTerm] getName] eq "D"} {
      lappend found $inst
    }
  }
  return $found
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Hangs a tap buffer, whose output already drives its sinks, on the tree.
# We walk up from a net to the first one with room for one more load that
# arrives ahead of the target by the tap buffer and its wire. Where the wire
# from a wide upper net comes out longer, the tap moves up one more level.
# Registers keep their clock gate, so for them the walk stops at a gate.
# Delay cells, the largest that still fits, then go ahead of the tap until
# the probe pin lands within the tolerance of its target.
proc hang_tap {buffer net probe target name x y {above_gates 1}} {
  global sram_clock_tap_allowance sram_clock_tolerance sram_delay_cells cts_cluster_size clock_gate_cell dbu
  while {1} {
    set driver [net_driver $net]
    if {$driver ne "" && !$above_gates && [[$driver getMaster] getName] eq $clock_gate_cell} {
      set driver ""
    }
    if {$driver ne ""} {
      set arrival [clock_arrival [$driver getName]/[output_pin $driver]]
      set input [expr {[[$driver getMaster] getName] eq $clock_gate_cell ? "CLK" : "A"}]
      if {$arrival >= $target - $sram_clock_tap_allowance || [load_count $net] >= $cts_cluster_size} {
        set net [[$driver findITerm $input] getNet]
        continue
      }
    }
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    if {$driver eq "" || [clock_arrival $probe] <= $target + $sram_clock_tolerance} break
    [$buffer findITerm A] disconnect
    set net [[$driver findITerm $input] getNet]
  }

  set index 0
  while {1} {
    set short [expr {$target - [clock_arrival $probe]}]
    if {$short <= $sram_clock_tolerance} break
    set placed 0
    foreach cell $sram_delay_cells {
      insert_buffer -buffer_cell $cell -net [$net getName] -load_pins [list [$buffer getName]/A] \
        -buffer_name "${name}_clock_delay$index" -net_name "${name}_clock_delay$index" \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      # The tool may rename the cell, so it is found as the tap's driver
      set delay_cell [net_driver [[$buffer findITerm A] getNet]]
      estimate_parasitics -placement
      set late [expr {[clock_arrival $probe] - $target}]
      if {$late <= $sram_clock_tolerance} {
        set placed 1
        break
      }
      unbuffer $delay_cell
      estimate_parasitics -placement
    }
    if {!$placed} break
    set net [[$delay_cell findITerm X] getNet]
    incr index
  }
  return [list $net $index]
}

# Register groups at the clock's mean arrival. The tree builder balances a
# group gate's clock pin against the registers beside it, so the registers
# behind the gate come earlier or later by the gate and its subtree. In F14's
# tree, which F15 kept, the fit registers behind their gate arrived at
# 5.05 ns on average and the estimator's own registers that feed them at
# 5.26 ns, and F15's routed base missed setup on those paths by 0.57 ns. A
# gate whose registers arrive early on average gets delay cells ahead of its
# clock pin, the gates deepest in the tree first. On F14's placement the
# spread of the core registers' arrivals fell from 0.141 to 0.088 ns
# (standard deviation) and the estimator's from 0.133 to 0.064 ns.
proc clock_path_cell {inst} {
  global sram_delay_cells
  return [expr {[tree_cell $inst] || [[$inst getMaster] getName] in $sram_delay_cells}]
}

proc gate_registers {gate} {
  global clock_gate_cell
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$master getName] eq $clock_gate_cell} {
        lappend found {*}[gate_registers $inst]
      } elseif {[$master isSequential]} {
        lappend found $inst
      } elseif {[clock_path_cell $inst]} {
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $found
}

proc gate_depth {gate} {
  global clock_gate_cell
  set depth 0
  set net [[$gate findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} break
    if {[[$driver getMaster] getName] eq $clock_gate_cell} {
      incr depth
      set net [[$driver findITerm CLK] getNet]
    } elseif {[clock_path_cell $driver]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return $depth
}

proc mean_register_arrival {registers} {
  set total 0.0
  foreach register $registers {
    set total [expr {$total + [clock_arrival [$register getName]/CLK]}]
  }
  return [expr {$total / [llength $registers]}]
}

# Each timing update after a change to the tree takes tens of seconds, so
# the gates of one depth take their delay cells together, in rounds. Each
# gate tries the largest cell first, and a cell that takes it past the
# tolerance comes out again and the next smaller one is tried next round.
proc delay_gates {gates targets} {
  global sram_clock_tolerance sram_delay_cells dbu
  set state [dict create]
  foreach gate $gates {
    dict set state $gate [dict create net [[$gate findITerm CLK] getNet] cell 0 count 0]
  }
  while {1} {
    set trials {}
    dict for {gate entry} $state {
      set probe [$gate getName]/CLK
      if {[dict get $targets $gate] - [clock_arrival $probe] <= $sram_clock_tolerance} continue
      if {[dict get $entry cell] >= [llength $sram_delay_cells]} continue
      set name "[$gate getName]_clock_delay[dict get $entry count]"
      lassign [$gate getLocation] x y
      insert_buffer -buffer_cell [lindex $sram_delay_cells [dict get $entry cell]] -net [[dict get $entry net] getName] \
        -load_pins [list $probe] -buffer_name $name -net_name $name \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      # The tool may rename the cell, so it is found as the gate's driver
      lappend trials $gate [net_driver [[$gate findITerm CLK] getNet]]
    }
    if {![llength $trials]} break
    estimate_parasitics -placement
    set removed 0
    foreach {gate cell} $trials {
      if {[clock_arrival [$gate getName]/CLK] - [dict get $targets $gate] > $sram_clock_tolerance} {
        unbuffer $cell
        dict set state $gate cell [expr {[dict get $state $gate cell] + 1}]
        incr removed
      } else {
        dict set state $gate net [[$cell findITerm X] getNet]
        dict set state $gate count [expr {[dict get $state $gate count] + 1}]
      }
    }
    if {$removed} {
      estimate_parasitics -placement
    }
  }
  return [dict map {gate entry} $state {dict get $entry count}]
}

lassign [::clock_arrival::measure clk_core] clock_name clock_pins clock_means
set group_target [expr {[dict get $clock_means slow] * 1e9}]
set levels [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
  set vertex [lindex [[get_pins [$inst getName]/CLK] vertices] 0]
  if {![dict exists [::clock_arrival::at_vertex $vertex rise] clk_core]} continue
  dict lappend levels [gate_depth $inst] $inst
}
set report [open $report_dir/4_clock_tree.group_clock.txt w]
puts $report [format "clock mean %.3f ns at slow, tolerance %.3f ns" $group_target $sram_clock_tolerance]
puts $report [format "%-32s %9s %9s %9s  %s" gate registers before after delay]
foreach depth [lsort -integer -decreasing [dict keys $levels]] {
  set early {}
  set targets [dict create]
  set members [dict create]
  set before [dict create]
  foreach gate [dict get $levels $depth] {
    set registers [gate_registers $gate]
    if {![llength $registers]} continue
    set mean [mean_register_arrival $registers]
    if {$mean >= $group_target - $sram_clock_tolerance} continue
    lappend early $gate
    dict set members $gate $registers
    dict set before $gate $mean
    dict set targets $gate [expr {[clock_arrival [$gate getName]/CLK] + $group_target - $mean}]
  }
  if {![llength $early]} continue
  set counts [delay_gates $early $targets]
  foreach gate $early {
    set registers [dict get $members $gate]
    puts $report [format "%-32s %9d %9.3f %9.3f  %d delay cells" [$gate getName] [llength $registers] \
      [dict get $before $gate] [mean_register_arrival $registers] [dict get $counts $gate]]
  }
}
close $report
puts [exec cat $report_dir/4_clock_tree.group_clock.txt]

# SRAM clock advance. Each macro's clock pin gets a tap buffer of its own,
# hung on the tree from its read registers' nets.
set report [open $report_dir/4_clock_tree.sram_clock.txt w]
puts $report [format "%-20s %9s %9s %9s %9s  %s" macro registers target arrival advance tap]
foreach entry $srams {
  lassign $entry macro old_net
  set wrapper [lindex [split [$macro getName] .] 0]
  set registers {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    lappend registers {*}[registers_fed [$iterm getNet]]
  }
  if {![llength $registers]} {
    error "no read register found for [$macro getName]"
  }
  set total 0.0
  foreach register $registers {
    set total [expr {$total + [clock_arrival [$register getName]/CLK]}]
  }
  set register_arrival [expr {$total / [llength $registers]}]
  set target [expr {$register_arrival - $sram_clock_advance}]

  # Tap buffer at the clock pin
  set pin_box [[$macro findITerm A_CLK] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set buffer_name "${wrapper}_clock_tap"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] $buffer_name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set tap_net [odb::dbNet_create $block "${wrapper}_clock"]
  $tap_net setSigType CLOCK
  [$buffer findITerm X] connect $tap_net
  [$macro findITerm A_CLK] connect $tap_net
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
    odb::dbNet_destroy $old_net
  }

  lassign [hang_tap $buffer [[[lindex $registers 0] findITerm CLK] getNet] [$macro getName]/A_CLK $target \
    $wrapper $x $y] net index
  set arrival [clock_arrival [$macro getName]/A_CLK]
  puts $report [format "%-20s %9.3f %9.3f %9.3f %9.3f  %s, %d delay cells" $wrapper $register_arrival $target $arrival \
    [expr {$register_arrival - $arrival}] [$net getName] $index]
}
close $report
puts [exec cat $report_dir/4_clock_tree.sram_clock.txt]

# Decoder stream registers at the mean arrival. Their budgets count from the
# mean clock arrival, and where the tree hung them late (F6: 0.61 ns at the
# slow corner, behind a 1 mm tree net by the notch), the hold repair put
# 2.6 ns of delay cells on m_axis_tready's paths and global route read
# -0.52 ns. Late ones move, up to a cluster at a time, to a tap of their own.
set stream_inputs [get_ports m_axis_tready]
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tuser m_axis_tvalid m_axis_tlast}]
set stream_registers [dict create]
foreach inst [concat [get_fanout -from $stream_inputs -endpoints_only -only_cells] \
  [get_fanin -to $stream_outputs -startpoints_only -only_cells]] {
  set register [sta::sta_to_db_inst $inst]
  if {$register eq "NULL" || ![[$register getMaster] isSequential] || [[$register getMaster] isBlock]} continue
  dict set stream_registers [$register getName] $register
}
lassign [::clock_arrival::measure clk_core] clock_name clock_pins clock_means
set stream_target [expr {[dict get $clock_means slow] * 1e9}]
set late {}
dict for {name register} $stream_registers {
  if {[clock_arrival $name/CLK] <= $stream_target + $sram_clock_tolerance} continue
  lassign [$register getLocation] x y
  lappend late [list $register $x $y]
}

# Late registers are clustered by place, across leaf nets. Each tap's walk
# times the tree again at every step, so with one tap for each leaf net's
# share (31 in Q4) the step took over an hour.
set report [open $report_dir/4_clock_tree.stream_clock.txt w]
puts $report [format "%d decoder stream registers, %d late, target %.3f ns" [dict size $stream_registers] \
  [llength $late] $stream_target]
set tap 0
set emptied {}
foreach entries [place_clusters $late] {
  set cluster [lmap entry $entries {lindex $entry 0}]
  set old_net [[[lindex $cluster 0] findITerm CLK] getNet]
  set before [clock_arrival [[lindex $cluster 0] getName]/CLK]
  set sum_x 0
  set sum_y 0
  foreach register $cluster {
    lassign [$register getLocation] x y
    incr sum_x $x
    incr sum_y $y
    lappend emptied [[[$register findITerm CLK] getNet] getName]
  }
  set x [expr {$sum_x / [llength $cluster]}]
  set y [expr {$sum_y / [llength $cluster]}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] "stream_clock_tap$tap"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set tap_net [odb::dbNet_create $block "stream_clock$tap"]
  $tap_net setSigType CLOCK
  [$buffer findITerm X] connect $tap_net
  foreach register $cluster {
    [$register findITerm CLK] disconnect
    [$register findITerm CLK] connect $tap_net
  }
  lassign [hang_tap $buffer $old_net [[lindex $cluster 0] getName]/CLK $stream_target stream$tap $x $y 0] net index
  puts $report [format "%-36s %2d registers %9.3f -> %9.3f  %s, %d delay cells" "stream_clock_tap$tap" \
    [llength $cluster] $before [clock_arrival [[lindex $cluster 0] getName]/CLK] [$net getName] $index]
  incr tap
}
close $report
puts [exec cat $report_dir/4_clock_tree.stream_clock.txt]

# A leaf buffer left with no sink goes
foreach net_name [lsort -unique $emptied] {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [load_count $net] > 0} continue
  set driver [net_driver $net]
  if {$driver ne ""} {
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}

detailed_placement -max_displacement $detail_max_displacement
estimate_parasitics -placement
report_stage 4_clock_tree_before_repair

write_db $result_dir/4_clock_tree_unrepaired.odb

# Setup first, then hold with a margin, each at both corners. Buffer removal
# is left out: its slew estimate on the wide fan-out nets of the trellis
# tables ran for over 40 minutes without finishing one endpoint.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
remove_buffer_chains
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
detailed_placement -max_displacement $detail_max_displacement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 0 -skip_buffer_removal
detailed_placement -max_displacement $detail_max_displacement
optimize_mirroring
global_connect
check_placement -verbose

estimate_parasitics -placement
report_stage 4_clock_tree
report_clock_skew -digits 3 > $report_dir/4_clock_tree.skew.txt
write_db $result_dir/4_clock_tree.odb
