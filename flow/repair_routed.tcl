# Repairs on a routed design, for the route repair and the ECO

# Location, orientation and master of each instance
proc placement_records {} {
  set records [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set records [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $records
}

# The detailed router keeps every wire that is left, so each net on a new,
# moved or resized cell loses its wires and is routed again. The router also
# misreads the extended end points of its own wires to SRAM pins and ports as
# non-orthogonal wires (DRT-1010) and stops. Only nets on those pins have such
# end points (2,208 in R3b), so they go as well, the SRAMs' clock nets among
# them.
proc unroute_touched_nets {records} {
  set block [ord::get_db_block]
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set record [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {[dict exists $records $name] && [dict get $records $name] eq $record && ![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set touched [$net getName] $net
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }

  set rewired 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rewired
    }
  }
  return [list [dict size $touched] $rewired]
}

# Row spans by their lower edge
proc row_spans {block} {
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return $rows
}

# Cells of the routed design by the lower edge of their row, and the macros' boxes
proc routed_neighbours {block records} {
  set neighbours [dict create]
  set macros {}
  foreach inst [$block getInsts] {
    if {![dict exists $records [$inst getName]]} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      dict lappend neighbours [$box yMin] $inst
    }
  }
  return [list $neighbours $macros]
}

# Antenna diodes where the new wires need them. Each round is legalized by
# the caller's command and routed again.
proc repair_route_antennas {report legalize route_args} {
  global antenna_cell antenna_ratio_margin antenna_rounds
  set round 0
  while {[check_antennas -report_file $report] && $round < $antenna_rounds} {
    repair_antennas $antenna_cell -iterations 1 -ratio_margin $antenna_ratio_margin
    {*}$legalize
    detailed_route {*}$route_args
    incr round
  }
  check_antennas -report_file $report
}

# Slews and loads over their limits on the extracted parasitics, by net, worst
# first. Each entry holds the net, its tightest slew limit, whether its driver
# is over its capacitance limit, and the worst ratio of value to limit. A pin
# within the given margin (percent) of its limit counts as over it, and a load
# within the load margin, which defaults to the same.
#
# The timer's list of violators compares slacks as printed, to two digits, so
# a pin just over its limit is left out. F10's u_burst_buf1 A_DOUT[5] carried
# 64.98 fF against 64 fF and was never repaired. The full list is read in ps
# and fF instead, and each line is held to its own limit here.
proc routed_violators {{select_margin 0} {load_margin ""}} {
  global violator_list_length
  if {$load_margin eq ""} {
    set load_margin $select_margin
  }
  set margins [dict create slew $select_margin capacitance $load_margin]
  # The command goes in with its values, because the capture evaluates it
  # where this proc's variables are not seen and returns nothing on an error
  set_cmd_units -time ps -capacitance fF
  sta::with_output_to_variable text \
    [list report_check_types -max_slew -max_capacitance -max_count $violator_list_length -no_line_splits]
  set_cmd_units -time ns -capacitance pF
  set nets [dict create]
  set check slew
  set listed [dict create slew 0 capacitance 0]
  set last_over 0
  foreach line [split $text \n] {
    if {[regexp {^max slew} $line]} {
      set check slew
    } elseif {[regexp {^max capacitance} $line]} {
      set check capacitance
    }
    if {![regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \((VIOLATED|MET)\)} $line -> name limit value slack]} continue
    dict incr listed $check
    set margin [dict get $margins $check]
    set last_over [expr {$limit > 0 && $value > $limit * (1 - $margin / 100.0)}]
    if {[dict get $listed $check] == $violator_list_length && $last_over} {
      error "routed_violators: all $violator_list_length listed $check pins are within $margin% of their limits, so the list is too short"
    }
    if {!$last_over} continue
    if {$check eq "slew"} {
      set limit [expr {$limit / 1000.0}]
      set value [expr {$value / 1000.0}]
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set key [get_full_name $net]
    if {![dict exists $nets $key]} {
      dict set nets $key [dict create net $net slew_limit 1e9 over_load 0 ratio 0]
    }
    set entry [dict get $nets $key]
    if {$check eq "slew"} {
      dict set entry slew_limit [expr {min([dict get $entry slew_limit], $limit)}]
    } else {
      dict set entry over_load 1
    }
    if {$limit > 0} {
      dict set entry ratio [expr {max([dict get $entry ratio], $value / $limit)}]
    }
    dict set nets $key $entry
  }

  # Clock nets over the flow's clock-net transition, which is tighter than
  # the constraints' limit (see clock_net_transition in settings.tcl)
  global clock_net_transition
  foreach db_net [[ord::get_db_block] getNets] {
    if {[$db_net getSigType] ne "CLOCK" || [$db_net isSpecial]} continue
    set net [get_nets -quiet [$db_net getName]]
    if {$net eq "" || [dict exists $nets [get_full_name $net]]} continue
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[sta::Pin_is_driver $pin]} continue
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $clock_net_transition * (1 - $select_margin / 100.0)} {
      dict set nets [get_full_name $net] [dict create net $net slew_limit $clock_net_transition over_load 0 \
        ratio [expr {$worst / $clock_net_transition}] clock_limit 1]
    }
  }
  set ranked {}
  dict for {key entry} $nets {
    lappend ranked [list [dict get $entry ratio] $entry]
  }
  set entries {}
  foreach item [lsort -real -decreasing -index 0 $ranked] {
    lappend entries [lindex $item 1]
  }
  return $entries
}

proc net_driver {net} {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[sta::Pin_is_driver $pin]} {
      return $pin
    }
  }
  return ""
}

proc worst_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# A resized cell of the routed design must stay within its row, clear of the
# other cells as they now are and of the macros, or the legalizer moves it
proc fits_where_it_stands {inst rows neighbours macros} {
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  set inside 0
  foreach span [expr {[dict exists $rows $y1] ? [dict get $rows $y1] : {}}] {
    if {[lindex $span 0] <= $x1 && $x2 <= [lindex $span 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  foreach other [expr {[dict exists $neighbours $y1] ? [dict get $neighbours $y1] : {}}] {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] < $x2 && $x1 < [$other_box xMax]} {
      return 0
    }
  }
  foreach macro $macros {
    lassign $macro mx1 my1 mx2 my2
    if {$mx1 < $x2 && $x1 < $mx2 && $my1 < $y2 && $y1 < $my2} {
      return 0
    }
  }
  return 1
}

# Reduced parasitics of a driver's routed wire in user units, pi model and
# Elmore delay to each load
proc routed_wire_model {driver} {
  set pi [sta::find_pi_elmore $driver rise max]
  if {[llength $pi] != 3} {
    return {}
  }
  lassign $pi c2 rpi c1
  set elmore [dict create]
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $driver]] {
    if {[sta::Pin_is_driver $pin]} continue
    set delay [sta::find_elmore $driver $pin rise max]
    if {$delay ne ""} {
      dict set elmore [get_full_name $pin] [sta::time_sta_ui $delay]
    }
  }
  return [dict create c2 [sta::capacitance_sta_ui $c2] rpi [sta::resistance_sta_ui $rpi] \
    c1 [sta::capacitance_sta_ui $c1] elmore $elmore]
}

# Puts a routed wire model on a new driver. A part of the wire keeps the
# given share of its resistance and capacitance, and its Elmore delays scale
# with the square of that share.
proc apply_wire_model {driver model share {extra {}}} {
  if {$model eq ""} return
  sta::set_pi_model $driver [expr {[dict get $model c2] * $share}] [expr {[dict get $model rpi] * $share}] \
    [expr {[dict get $model c1] * $share}]
  set elmore [dict merge [dict get $model elmore] $extra]
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $driver]] {
    set name [get_full_name $pin]
    if {[dict exists $elmore $name]} {
      sta::set_elmore $driver $pin [expr {[dict get $elmore $name] * $share * $share}]
    }
  }
}

proc buffer_pin {inst direction} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq $direction} {
      return $pin
    }
  }
  return ""
}

# Point halfway along the routed path from one pin of a net to another, and
# the pins beyond it, from the wire's own segments
proc routed_cut {db_net source target} {
  set wire [$db_net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set links [dict create]
  set pin_nodes [dict create]
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    set point [$path cget -point]
    set previous "[$point getX] [$point getY]"
    set iterm [$path cget -iterm]
    if {$iterm ne "NULL" && $iterm ne ""} {
      dict set pin_nodes [$iterm getId] $previous
    }
    while {[$iterator getNextShape $piece]} {
      set point [$piece cget -point]
      set node "[$point getX] [$point getY]"
      if {$node ne $previous} {
        set length [expr {abs([lindex $node 0] - [lindex $previous 0]) + abs([lindex $node 1] - [lindex $previous 1])}]
        dict lappend links $node [list $previous $length]
        dict lappend links $previous [list $node $length]
      }
      set iterm [$piece cget -iterm]
      if {$iterm ne "NULL" && $iterm ne ""} {
        dict set pin_nodes [$iterm getId] $node
      }
      set previous $node
    }
  }
  if {[dict size $links] == 0} {
    return {}
  }

  # Pins that the wire does not name sit at its nearest point
  foreach iterm [concat [list $source $target] [$db_net getITerms]] {
    if {[dict exists $pin_nodes [$iterm getId]]} continue
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    set gap 0
    foreach node [dict keys $links] {
      set d [expr {abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y)}]
      if {$nearest eq "" || $d < $gap} {
        set nearest $node
        set gap $d
      }
    }
    dict set pin_nodes [$iterm getId] $nearest
  }

  # Tree from the source pin
  set root [dict get $pin_nodes [$source getId]]
  set parent [dict create $root ""]
  set distance [dict create $root 0]
  set queue [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue node]
    foreach link [dict get $links $node] {
      lassign $link next length
      if {[dict exists $parent $next]} continue
      dict set parent $next $node
      dict set distance $next [expr {[dict get $distance $node] + $length}]
      lappend queue $next
    }
  }
  set end [dict get $pin_nodes [$target getId]]
  if {![dict exists $distance $end]} {
    return {}
  }

  # Halfway point, on the link that crosses it
  set half [expr {[dict get $distance $end] / 2.0}]
  set node $end
  while {[dict get $parent $node] ne "" && [dict get $distance [dict get $parent $node]] > $half} {
    set node [dict get $parent $node]
  }
  set upper [dict get $parent $node]
  if {$upper eq ""} {
    return {}
  }
  set span [expr {[dict get $distance $node] - [dict get $distance $upper]}]
  set fraction [expr {$span > 0 ? ($half - [dict get $distance $upper]) / double($span) : 0}]
  set x [expr {round([lindex $upper 0] + $fraction * ([lindex $node 0] - [lindex $upper 0]))}]
  set y [expr {round([lindex $upper 1] + $fraction * ([lindex $node 1] - [lindex $upper 1]))}]

  # Pins whose path from the source runs through the cut
  set beyond {}
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set step [dict get $pin_nodes [$iterm getId]]
    while {$step ne "" && $step ne $node} {
      set step [expr {[dict exists $parent $step] ? [dict get $parent $step] : ""}]
    }
    if {$step eq $node} {
      lappend beyond $iterm
    }
  }
  return [list $x $y $beyond]
}

# Slew and capacitance repair on the routed wires. repair_design buffers by a
# Steiner estimate, so a net routed at several times its span, or one whose
# extracted capacitance per micron exceeds the estimate's, looks clean to it.
# Each net over a limit is taken worst first. Its driver is upsized if the
# larger cell fits where it stands. Else a slow driver gets a buffer at its
# pin, and a wire too long for any driver a repeater halfway along the routed
# path to the worst load. New nets are timed on the reduced parasitics of the
# wire they take over until they are routed again. Flops and macros are never
# changed. A clock net only gets repeaters, and the cells of the tree keep
# their size. In F9 the estimator branch clknet_5_7_0 still reached a buffer
# behind u_pinv1 over 1.4 ns, on a wire routed round the macro's end.
proc repair_routed {records slew_margin {rounds 4} {select_margin 0} {load_margin ""}} {
  global dont_use_cells
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # Rows, and the cells of the routed design in each
  set rows [row_spans $block]
  lassign [routed_neighbours $block $records] neighbours macros

  # Drive strengths of each cell function
  set sizes [dict create]
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set name [$master getName]
      if {$name in $dont_use_cells || ![regexp {^(.+)_(\d+)$} $name -> stem drive]} continue
      dict lappend sizes $stem [list $drive $master]
    }
  }
  set buffers {}
  foreach name {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
    lappend buffers [[ord::get_db] findMaster $name]
  }
  set repeater_master [[ord::get_db] findMaster sg13g2_buf_8]

  set resized 0
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set violators [routed_violators $select_margin $load_margin]
    puts "Routed repair round $round: [llength $violators] nets over a limit"

    # A net over its load limit alone is held to the tightest slew limit
    set tightest 1e9
    foreach entry $violators {
      if {[dict exists $entry clock_limit]} continue
      set tightest [expr {min($tightest, [dict get $entry slew_limit])}]
    }
    set changed 0
    foreach entry $violators {
      set net [dict get $entry net]
      set driver [net_driver $net]
      if {$driver eq "" || [sta::Pin_is_top_level_port $driver]} continue
      set db_net [sta::sta_to_db_net $net]
      if {[$db_net isDoNotTouch]} continue
      set clock_net [expr {[$db_net getSigType] eq "CLOCK"}]
      set driver_iterm [sta::sta_to_db_pin $driver]
      set inst [$driver_iterm getInst]
      set master [$inst getMaster]
      set slew_limit [dict get $entry slew_limit]
      if {![dict exists $entry clock_limit]} {
        set slew_limit [expr {min($slew_limit, $tightest)}]
      }
      set target [expr {$slew_limit * (1 - $slew_margin / 100.0)}]
      set over_load [dict get $entry over_load]
      set ours [expr {![dict exists $records [$inst getName]]}]

      # Cells of the clock tree keep their size, and their other nets stay
      set in_tree 0
      foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other ne "NULL" && [$other getSigType] eq "CLOCK"} {
          set in_tree 1
        }
      }
      if {$in_tree && ![$master isSequential] && !$clock_net} continue

      # Larger driver where it fits, the smallest that meets the target
      set fixed 0
      if {!$clock_net && !$over_load && ![$master isBlock] && ![$master isSequential]
        && [regexp {^(.+)_(\d+)$} [$master getName] -> stem drive] && ![string match *dlygate* $stem]
        && [dict exists $sizes $stem]} {
        foreach size [lsort -integer -index 0 [dict get $sizes $stem]] {
          lassign $size larger candidate
          if {$larger <= $drive} continue
          $inst swapMaster $candidate
          if {!$ours && ![fits_where_it_stands $inst $rows $neighbours $macros]} break
          if {[worst_slew $net] <= $target} {
            set fixed 1
            break
          }
        }
        if {$fixed} {
          incr resized
          incr changed
          continue
        }
        $inst swapMaster $master
      }

      # Buffer at the driver pin where the driver is slow or over its load,
      # sized on the routed wire that it takes over. A buffer of this repair
      # gets no second one beside it.
      set model [routed_wire_model $driver]
      set source $driver
      set slow [expr {$over_load || [get_property $driver slew_max] > $target}]
      if {$slow && !$clock_net && ![regexp {^routed_} [$inst getName]]} {
        lassign [$driver_iterm getAvgXY] found x y
        set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name routed_drive]
        incr added
        set source [buffer_pin $buffer output]
        set net [get_nets -of_objects $source]
        get_property $source slew_max
        apply_wire_model $source $model 1.0
        set buffer_inst [sta::sta_to_db_inst $buffer]
        foreach candidate $buffers {
          $buffer_inst swapMaster $candidate
          if {[worst_slew $net] <= $target} {
            set fixed 1
            break
          }
        }
        if {$fixed} continue
        $buffer_inst swapMaster $repeater_master
      }
      incr changed

      # Repeater halfway along the routed path to the worst load
      set worst_load ""
      set worst_value -1
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[sta::Pin_is_driver $pin]} continue
        set value [get_property $pin slew_max]
        if {$value > $worst_value} {
          set worst_load $pin
          set worst_value $value
        }
      }
      if {$worst_load eq ""} continue
      set source_iterm [sta::sta_to_db_pin $source]
      set cut [routed_cut [sta::sta_to_db_net $net] $driver_iterm [sta::sta_to_db_pin $worst_load]]
      if {$cut eq ""} {
        lassign [$source_iterm getAvgXY] found x1 y1
        lassign [[sta::sta_to_db_pin $worst_load] getAvgXY] found x2 y2
        set cut [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] [list [sta::sta_to_db_pin $worst_load]]]
      }
      lassign $cut x y beyond
      set loads {}
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[sta::sta_to_db_pin $pin] in $beyond} {
          lappend loads $pin
        }
      }
      if {[llength $loads] == 0} {
        set loads [list $worst_load]
      }
      set worst_elmore 0.0
      if {$model ne ""} {
        set worst_elmore [expr {[dict exists $model elmore [get_full_name $worst_load]] ? [dict get $model elmore [get_full_name $worst_load]] : 0.0}]
      }
      set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      if {[llength $loads] == 1} {
        set repeater [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location $location -buffer_name routed_repeater]
      } else {
        set repeater [insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $loads -location $location -buffer_name routed_repeater]
      }
      incr added
      set repeater_output [buffer_pin $repeater output]
      if {$clock_net} {
        [sta::sta_to_db_net [get_nets -of_objects $repeater_output]] setSigType CLOCK
      }
      get_property $repeater_output slew_max
      set repeater_input [get_full_name [buffer_pin $repeater input]]
      apply_wire_model $source $model 0.5 [dict create $repeater_input $worst_elmore]
      apply_wire_model $repeater_output $model 0.5
    }
    if {$changed == 0} break
  }

  set left [routed_violators $select_margin $load_margin]
  puts "Routed repair: $resized drivers upsized, $added buffers added, [llength $left] nets still over a limit"
  foreach entry [lrange $left 0 19] {
    puts [format "  %-48s %.2f of its limit" [get_full_name [dict get $entry net]] [dict get $entry ratio]]
  }
  return [list $resized $added]
}

# Opens a repair on a routed database whose extraction is read from file.
# Fill goes and the incremental route opens before any parasitics are set,
# because the repair refuses parasitics that an edit has made stale (EST-0104).
# Nets that the repair makes are timed on placement estimates, so placement
# is named as the source of parasitics, but no net is estimated. An estimate
# of the whole design would also set the estimator to watch every edit from
# then on until the resizer's first command, and a cell that the routed repair
# resized in place before any buffer was inserted then left its nets marked
# stale: F9's ECO stopped at its first buffer with EST-0104. The resized
# cell's nets keep their extracted wires, which did not change.
proc start_routed_repair {spef stage} {
  global route_adjustments
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  remove_fillers
  global_route -start_incremental
  est::set_parasitics_src placement
  read_corner_spef $spef
  report_stage $stage
}

# Only new and resized cells are legalized. On R3 every cell was free to move,
# 179,000 of them shifted by 0.7 um on average to make room for the hold
# buffers, and the incremental route of their 13,274 nets did not finish in an
# hour. Unchanged cells are locked for the legalizer and released after it.
proc legalize_changed_cells {records} {
  global detail_max_displacement
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $records $name] || [lindex [dict get $records $name] 2] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement -max_displacement $detail_max_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# New wires for the nets that a repair touched, antenna diodes where they
# need them, each round legalized by the given command, then fill
proc route_touched_nets {records stage legalize} {
  global report_dir route_congestion_iterations fill_cells
  lassign [unroute_touched_nets $records] touched rewired
  puts "$stage: $touched nets touched, $rewired wires taken out"

  # The incremental route is timing-driven, so its layer assignment runs the
  # timer. Every net is estimated again first, because the tool keeps a
  # destroyed net's parasitic network for the next net that is created in its
  # slot, and an edited net keeps the network of its old pins. The steps that
  # follow do not time the design.
  estimate_parasitics -placement
  global_route -end_incremental -congestion_iterations $route_congestion_iterations \
    -congestion_report_file $report_dir/$stage.congestion.rpt -verbose

  set route_args [list -output_drc $report_dir/$stage.drc.rpt -drc_report_iter_step 10 -verbose 1]
  detailed_route {*}$route_args
  repair_route_antennas $report_dir/$stage.antennas.txt $legalize $route_args
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
}
