# Read-back of the hand-off LEF in OpenROAD: the L as OVERLAP and a free notch
source flow/settings.tcl

set lef_file $::env(VIEWS_LEF)

set failures 0
proc check {ok message} {
  if {$ok} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}
proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}
proc inside {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 >= $bx1 && $ay1 >= $by1 && $ax2 <= $bx2 && $ay2 <= $by2}]
}
proc area {boxes} {
  set sum 0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    incr sum [expr {($x2 - $x1) * ($y2 - $y1)}]
  }
  return $sum
}
proc box_of {shape} {
  return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}
proc touches_edge {box edges} {
  foreach edge $edges {
    if {[overlaps $box $edge] || [inside $box $edge]} {
      return 1
    }
  }
  return 0
}

read_lef $tech_lef
read_lef $lef_file
set master [[ord::get_db] findMaster $design]
check [expr {$master ne "NULL"}] "$lef_file defines $design"
if {$master eq "NULL"} {
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
check [expr {[$master getType] eq "BLOCK"}] "class [$master getType]"
puts [format "size %.3f x %.3f um" [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]

# The notch as the floorplan derives it from the core, inside the die margins
set margin_x [expr {round($die_margin_x * $dbu)}]
set margin_y [expr {round($die_margin_y * $dbu)}]
set site [expr {round($site_width * $dbu)}]
set row [expr {round($row_height * $dbu)}]
set core_width [expr {$width - 2 * $margin_x}]
set core_height [expr {$height - 2 * $margin_y}]
set notch_x [expr {$margin_x + int(ceil($core_width * (1.0 - $notch_width_fraction) / $site - 1e-9)) * $site}]
set notch_y [expr {$margin_y + int(ceil($core_height * (1.0 - $notch_height_fraction) / $row - 1e-9)) * $row}]
set bounds [list 0 0 $width $height]
set notch [list $notch_x $notch_y $width $height]
puts [format "notch from (%.3f %.3f)" [expr {$notch_x / double($dbu)}] [expr {$notch_y / double($dbu)}]]

# Obstructions
set overlap {}
set in_notch {}
set outside {}
set blocked [dict create]
foreach shape [$master getObstructions] {
  set layer [[$shape getTechLayer] getName]
  set box [box_of $shape]
  if {$layer eq "OVERLAP"} {
    lappend overlap $box
  } else {
    dict lappend blocked $layer $box
    if {[overlaps $box $notch]} {
      lappend in_notch "$layer $box"
    }
  }
  if {![inside $box $bounds]} {
    lappend outside "$layer $box"
  }
}
set l_area [expr {[area [list $bounds]] - [area [list $notch]]}]
check [expr {[llength $overlap] > 0 && [area $overlap] == $l_area && ![llength [lmap box $overlap {expr {[overlaps $box $notch] ? $box : [continue]}}]]}] \
  "OVERLAP covers the L exactly ([llength $overlap] rectangles, [format %.0f [expr {[area $overlap] / double($dbu) ** 2}]] um2)"
check [expr {[llength $in_notch] == 0}] "no obstruction in the notch but OVERLAP [lrange $in_notch 0 2]"
check [expr {[llength $outside] == 0}] "every obstruction inside the size [lrange $outside 0 2]"
foreach layer {Metal1 Metal4 Metal5} {
  set boxes [expr {[dict exists $blocked $layer] ? [dict get $blocked $layer] : {}}]
  check [expr {[area $boxes] == $l_area}] "$layer blocked over the whole L"
}

# Pins. Signal pins lie on the L's edge, on the die's edge or on the notch's edges.
set edges [list [list 0 0 $width 0] [list 0 0 0 $height] [list 0 $height $notch_x $height] \
  [list $width 0 $width $notch_y] [list $notch_x $notch_y $width $notch_y] [list $notch_x $notch_y $notch_x $height]]
set supplies {}
set signals 0
set in_notch {}
set misplaced {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set kind [$mterm getSigType]
  set layers {}
  set off_edge 0
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set box [box_of $shape]
      lappend layers [[$shape getTechLayer] getName]
      if {[overlaps $box $notch] || ![inside $box $bounds]} {
        lappend in_notch $name
      }
      if {![touches_edge $box [lmap edge $edges {lassign $edge a b c d; list [expr {$a - 1}] [expr {$b - 1}] [expr {$c + 1}] [expr {$d + 1}]}]]} {
        incr off_edge
      }
    }
  }
  set layers [lsort -unique $layers]
  if {$kind in {POWER GROUND}} {
    lappend supplies $name
    if {$layers ne "TopMetal1"} {
      lappend misplaced "$name on $layers"
    }
  } else {
    incr signals
    if {[llength $layers] != 1 || $layers ni {Metal2 Metal3} || $off_edge} {
      lappend misplaced "$name on $layers, $off_edge shapes off the edge"
    }
  }
}
check [expr {[llength $in_notch] == 0}] "no pin in the notch or outside the size [lrange [lsort -unique $in_notch] 0 4]"
check [expr {[llength $misplaced] == 0}] "$signals signal pins on Metal2 or Metal3 at the edge, supplies on TopMetal1 [lrange $misplaced 0 4]"
check [expr {[lsort $supplies] eq {VDD VSS}}] "supply pins [lsort $supplies]"

# Timing models, read as the chip's timer reads them
foreach liberty [expr {[info exists ::env(VIEWS_LIBERTY)] ? $::env(VIEWS_LIBERTY) : {}}] {
  set ok [expr {![catch {read_liberty $liberty} message]}]
  set cells [expr {$ok ? [llength [get_lib_cells -quiet [file rootname [file tail $liberty]]/$design]] : 0}]
  check [expr {$ok && $cells == 1}] "$liberty reads back with cell $design [expr {$ok ? "" : $message}]"
}

puts "[expr {$failures ? "FAIL" : "PASS"}]: LEF and Liberty read-back, $failures failures"
exit [expr {$failures ? 1 : 0}]
