# Utilization over the L-shaped core and the share of hold buffers
source flow/settings.tcl

set start_db [expr {[info exists ::env(START_DB)] ? $::env(START_DB) : "$result_dir/2_floorplan.odb"}]
set final_db [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "$result_dir/6_final.odb"}]
set parts [expr {[info exists ::env(CHECK_PARTS)] ? $::env(CHECK_PARTS) : "utilization hold"}]

# The floorplan snaps the core to whole rows and sites and expands the ties
# after sizing the outline, which moves the figure by well under 0.5 points.
# One point either way is left for that, and a netlist that has grown or
# shrunk by 2% of its area, or an outline from other fractions, falls outside.
set utilization_tolerance 1.0
set hold_share_limit 8.0

set failures 0
proc check {ok message} {
  puts "[expr {$ok ? {PASS} : {FAIL}}]: $message"
  if {!$ok} {
    incr ::failures
  }
}
proc open_database {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set ::scale [expr {double([[$db getTech] getDbUnitsPerMicron])}]
  return [[$db getChip] getBlock]
}
proc box_um {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $::scale}}]
}
proc near {a b} {
  return [expr {abs($a - $b) < 1e-3}]
}

# The notch: the shapes that floorplan.tcl puts in the north-east corner of
# the die, checked against the notch fractions and the rows
proc l_core {block label} {
  global notch_width_fraction notch_height_fraction site_width row_height
  lassign [box_um [$block getCoreArea]] x1 y1 x2 y2
  lassign [box_um [$block getDieArea]] dx1 dy1 dx2 dy2
  set corner {}
  foreach obstruction [$block getObstructions] {
    lassign [box_um [$obstruction getBBox]] ox1 oy1 ox2 oy2
    if {[near $ox2 $dx2] && [near $oy2 $dy2]} {
      lappend corner [list obstruction [[[$obstruction getBBox] getTechLayer] getName] $ox1 $oy1]
    }
  }
  foreach blockage [$block getBlockages] {
    lassign [box_um [$blockage getBBox]] bx1 by1 bx2 by2
    if {[near $bx2 $dx2] && [near $by2 $dy2]} {
      lappend corner [list blockage placement $bx1 $by1]
    }
  }
  set width [expr {$x2 - $x1}]
  set height [expr {$y2 - $y1}]
  set planned_x [expr {$x1 + ceil($width * (1.0 - $notch_width_fraction) / $site_width - 1e-9) * $site_width}]
  set planned_y [expr {$y1 + ceil($height * (1.0 - $notch_height_fraction) / $row_height - 1e-9) * $row_height}]
  check [expr {[llength $corner] > 0}] "$label notch shapes in the north-east corner: [llength $corner]\
    ([join [lsort -unique [lmap shape $corner {lindex $shape 1}]] {, }])"
  if {[llength $corner] == 0} {
    return [dict create area [expr {$width * $height}] notch_x $x2 notch_y $y2]
  }
  set notch_x [lindex [lindex $corner 0] 2]
  set notch_y [lindex [lindex $corner 0] 3]
  set agree [expr {[llength [lmap shape $corner {expr {[near [lindex $shape 2] $notch_x] && [near [lindex $shape 3] $notch_y] ? [continue] : 1}}]] == 0}]
  check $agree "$label every notch shape starts at ([format {%.2f %.2f} $notch_x $notch_y])"
  check [expr {abs($notch_x - $planned_x) < $site_width / 2 && abs($notch_y - $planned_y) < $row_height / 2}] \
    [format "%s notch corner (%.2f %.2f) matches %.0f%% of the width and %.0f%% of the height, planned (%.2f %.2f)" $label \
      $notch_x $notch_y [expr {100 * $notch_width_fraction}] [expr {100 * $notch_height_fraction}] $planned_x $planned_y]

  # No row reaches into the notch, and the arm's rows run up to the core's top
  set intruding 0
  set arm_top $y1
  foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] rx1 ry1 rx2 ry2
    if {$rx2 > $notch_x + 1e-3 && $ry2 > $notch_y + 1e-3} {
      incr intruding
    }
    set arm_top [expr {max($arm_top, $ry2)}]
  }
  check [expr {$intruding == 0 && $arm_top > $notch_y}] \
    [format "%s rows: none in the notch (%d), the arm's reach %.2f um up to a core top of %.2f um" $label $intruding $arm_top $y2]

  set notch_area [expr {max(0.0, $x2 - max($notch_x, $x1)) * max(0.0, $y2 - max($notch_y, $y1))}]
  return [dict create area [expr {$width * $height - $notch_area}] notch_x $notch_x notch_y $notch_y \
    core [list $x1 $y1 $x2 $y2]]
}

# Cell areas by kind; fill and decap cells (CORE_SPACER) are left out
proc cell_areas {block} {
  set areas [dict create cells 0.0 macros 0.0 fill 0.0 hold 0.0 hold_count 0]
  set hold_masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $::scale ** 2}]
    if {[$master isBlock]} {
      dict set areas macros [expr {[dict get $areas macros] + $area}]
      continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
      dict set areas fill [expr {[dict get $areas fill] + $area}]
      continue
    }
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    set name [$inst getName]
    if {[regexp {^hold[0-9]+$} $name]} {
      dict set areas hold [expr {[dict get $areas hold] + $area}]
      dict incr areas hold_count
      dict incr hold_masters [$master getName]
    }
  }
  dict set areas hold_masters $hold_masters
  return $areas
}

proc utilization {block label} {
  set shape [l_core $block $label]
  set areas [cell_areas $block]
  set used [expr {[dict get $areas cells] + [dict get $areas macros]}]
  set figure [expr {100.0 * $used / [dict get $shape area]}]
  set text [format "%s utilization %.2f%% over the L: %.0f um2 cells, %.0f um2 macros, %.0f um2 L core (fill %.0f um2 left out)" \
    $label $figure [dict get $areas cells] [dict get $areas macros] [dict get $shape area] [dict get $areas fill]]
  return [list $figure $text $areas $shape]
}

# Starting utilization
if {"utilization" in $parts} {
  if {![file exists $start_db]} {
    check 0 "floorplan database $start_db exists"
  } else {
    lassign [utilization [open_database $start_db] "$start_db: starting"] figure text
    set target [expr {100.0 * $target_utilization}]
    check [expr {abs($figure - $target) <= $utilization_tolerance}] \
      [format "%s, target %.0f%% +- %.1f" $text $target $utilization_tolerance]
  }
}

# Final utilization and the hold buffers
if {"utilization" in $parts || "hold" in $parts} {
  if {![file exists $final_db]} {
    check 0 "database $final_db exists"
  } else {
    set block [open_database $final_db]
    if {"utilization" in $parts} {
      lassign [utilization $block "$final_db: final"] figure text
      puts "figure: $text"
    }
    set areas [cell_areas $block]
    if {"hold" in $parts} {
      set share [expr {100.0 * [dict get $areas hold] / [dict get $areas cells]}]
      set masters [join [lmap {master count} [dict get $areas hold_masters] {format "%d %s" $count $master}] {, }]
      if {[dict get $areas hold_count] == 0} {
        puts "note: no hold repair cells (hold<N>) in $final_db"
      }
      check [expr {$share < $hold_share_limit}] [format "%s: hold buffers %d cells, %.0f um2, %.2f%% of %.0f um2 cell area, limit %.0f%% (%s)" \
        $final_db [dict get $areas hold_count] [dict get $areas hold] $share [dict get $areas cells] $hold_share_limit $masters]
    }
  }
}

if {$failures} {
  puts "FAIL: check-utilization ($parts), $failures failures"
  exit 1
}
puts "PASS: check-utilization ($parts)"
