# Procedures shared by the OpenROAD stages
source flow/views.tcl

proc load_views {} {
  global tech_lef cell_lef sram_masters corners
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $sram_masters {
    read_lef [macro_view $master lef]
  }
  define_corners {*}[dict keys $corners]
  dict for {corner views} $corners {
    read_liberty -corner $corner [cell_liberty $corner]
    foreach master $sram_masters {
      read_liberty -corner $corner [macro_view $master lib [dict get $views macros]]
    }
  }
}

# The flow times func with scan_en and test_mode free; reports use the real modes
proc read_constraints {{mode flow}} {
  set ::constraints_mode $mode
  set ::test_controls_free [expr {$mode eq "flow"}]
  set ::SIGNOFF_MODE [expr {$mode eq "flow" ? "func" : $mode}]
  read_sdc constraints/fruitane_jdm.sdc
}

# Extracted parasitics at each corner, with the capacitance scaled in the
# SPEF's unit line as sign-off scales it. Read once for both corners, the
# fast corner kept 12% more capacitance than sign-off's: F6's route repair
# left u_white1 A_ADDR[5] at +0.022 ns of hold at fast, where sign-off read
# -0.046 ns, as this reading does.
proc scale_spef {source target scale} {
  exec sed -e "0,/^\\*C_UNIT .*/s//*C_UNIT $scale PF/" $source > $target
}

# Port budgets count from a reference pin that the constraints pick by clock
# arrival when they are read. Picked on bare pins, before the extraction was
# in, F13's routed passes timed m_axis_tready from a register 0.40 ns ahead
# of sign-off's and read +0.12 ns where sign-off read -0.28 ns. So the
# constraints are read again on the parasitics, and the parasitics once
# more after them, because a load set after the parasitics is timed wrongly
# until they are read again. Whatever a session lays over the constraints
# (the after-ECO figures) is listed in constraint_additions and laid over
# again.
set constraint_additions {}

proc read_corner_spef {spef} {
  global corners
  foreach pass {1 2} {
    dict for {corner views} $corners {
      set scaled [file rootname $spef].[pid].$corner.spef
      scale_spef $spef $scaled [dict get $views capacitance]
      read_spef -corner $corner $scaled
      file delete $scaled
    }
    if {![info exists ::constraints_mode] || $pass == 2} break
    reread_constraints
  }
}

proc reread_constraints {} {
  read_constraints $::constraints_mode
  foreach command $::constraint_additions {
    {*}$command
  }
}

# Sign-off scales the extracted capacitance by corner (settings.tcl), and the
# estimates from placement and global route carry the same scale. On F15's
# final database, over a sample of 2,646 signal nets, the extracted wire
# capacitance at the slow corner was 1.16 times the unscaled estimate (median,
# 1.04 before the scale). Each routed repair times the nets of the cells that
# it adds or resizes on the estimate, so its gains were partly the estimate's:
# F15's last pass read -0.09 ns on it and sign-off -0.57 ns on the same path.
proc scale_estimated_rc {} {
  global platform_dir corners typical_corner
  set file [open $platform_dir/setRC.tcl]
  set commands [split [read $file] \n]
  close $file
  foreach corner [sta::scenes] {
    set views [expr {$corner eq "typical" ? $typical_corner : [dict get $corners $corner]}]
    set scale [dict get $views capacitance]
    foreach command $commands {
      if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $command -> name options]} continue
      set index [lsearch -exact $options -capacitance]
      if {$index >= 0} {
        lset options [expr {$index + 1}] [expr {[lindex $options [expr {$index + 1}]] * $scale}]
      }
      $name {*}$options -corner $corner
    }
  }
}

proc set_routing_rules {} {
  global platform_dir min_routing_layer max_routing_layer global_route_adjustment
  source $platform_dir/setRC.tcl
  scale_estimated_rc
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment
}

proc open_stage {database {mode flow}} {
  load_views
  read_db $database
  read_constraints $mode
  set_routing_rules
  set_dont_use $::dont_use_cells
}

# repair_timing can string dozens of rebuffer cells in a row on a side path,
# each driving the next, and later find that path critical. In M1 a chain of
# 28 buf_1 and buf_2 cells, left by the tree stage's setup repair between the
# estimator's bank select and its operand registers, took 3.3 ns. Chains of
# three or more go again. remove_buffers gets the names written out, because
# with an empty or unmatched argument it strips every buffer, the tree too.
proc remove_buffer_chains {} {
  set block [ord::get_db_block]
  set next [dict create]
  set fed [dict create]
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    dict set next [$inst getName] ""
    if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
      dict set next [$inst getName] [[lindex $loads 0] getName]
      dict set fed [[lindex $loads 0] getName] 1
    }
  }
  set names {}
  set ends {}
  dict for {name following} $next {
    if {[dict exists $fed $name]} continue
    set chain [list $name]
    while {[dict exists $next [lindex $chain end]] && [dict get $next [lindex $chain end]] ne ""} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] >= 3} {
      lappend names {*}$chain
      lappend ends [[[$block findInst [lindex $chain 0]] findITerm A] getNet] \
        [[[$block findInst [lindex $chain end]] findITerm X] getNet]
    }
  }
  set end_names [lmap net $ends {$net getName}]
  if {[llength $names]} {
    remove_buffers {*}$names
  }

  # On a routed design the joined net loses its wire, to be routed again
  foreach name $end_names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Buffer chains: [llength $names] rebuffer cells removed"
  return [llength $names]
}

proc std_cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  return [expr {$area / double([[ord::get_db_tech] getDbUnitsPerMicron]) ** 2}]
}

# Slack and units of the worst setup endpoints, for the RTL owners: a summary by
# unit pair, then the endpoints themselves
proc report_worst_paths {file {count 300}} {
  set rows {}
  set pairs [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    if {[regexp {/(RESET_B|SET_B)$} $end]} continue
    set slack [get_property $path slack]
    set pair "[unit_of $start] -> [unit_of $end]"
    if {![dict exists $pairs $pair]} {
      dict set pairs $pair [list $slack 0]
    }
    if {$slack < 0} {
      dict set pairs $pair [list [lindex [dict get $pairs $pair] 0] [expr {[lindex [dict get $pairs $pair] 1] + 1}]]
    }
    lappend rows [format "%-9.3f %-16s %-16s %s -> %s" $slack [unit_of $start] [unit_of $end] $start $end]
  }
  set handle [open $file w]
  puts $handle "Worst setup slack by unit pair, among the $count worst endpoints (violating endpoints counted)"
  dict for {pair values} $pairs {
    puts $handle [format "  %-36s %8.3f ns %5d" $pair {*}$values]
  }
  puts $handle ""
  puts $handle [format "%-9s %-16s %-16s %s" slack from_unit to_unit "startpoint -> endpoint"]
  puts $handle [join $rows \n]
  close $handle
}

proc unit_of {name} {
  if {[regexp {^(u_[a-z0-9_]+)[./]} $name -> unit]} {
    return $unit
  }
  return top
}

proc report_stage {stage} {
  global report_dir
  file mkdir $report_dir
  set file $report_dir/$stage.timing.txt
  report_tns > $file
  report_wns >> $file
  report_worst_slack -max >> $file
  report_worst_slack -min >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_design_area >> $file
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 >> $file
  report_worst_paths $report_dir/$stage.worst_paths.txt
  puts "$stage: [exec head -2 $file | tr \n { }]"
}
