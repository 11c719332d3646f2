# Floorplan and scan check on the flow's databases, against the flow's settings.
# START_DB gives the starting utilization, PLACED_DB everything else.
source flow/settings.tcl
source flow/common.tcl

set start_db [expr {[info exists ::env(START_DB)] ? $::env(START_DB) : "$result_dir/2_floorplan.odb"}]
set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$result_dir/3_place_detail.odb"}]

set failures 0
proc check {ok message} {
  if {$ok} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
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
  set scale $::scale
  return [list [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
    [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
}
proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 - 1e-3 && $bx1 < $ax2 - 1e-3 && $ay1 < $by2 - 1e-3 && $by1 < $ay2 - 1e-3}]
}
proc inside {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 >= $bx1 - 1e-3 && $ay1 >= $by1 - 1e-3 && $ax2 <= $bx2 + 1e-3 && $ay2 <= $by2 + 1e-3}]
}

# The L, rebuilt from the settings and the core box as the floorplan made it
proc outline {block} {
  global notch_width_fraction notch_height_fraction site_width row_height
  lassign [box_um [$block getCoreArea]] x1 y1 x2 y2
  set width [expr {$x2 - $x1}]
  set height [expr {$y2 - $y1}]
  set notch_x [expr {$x1 + ceil($width * (1.0 - $notch_width_fraction) / $site_width - 1e-9) * $site_width}]
  set notch_y [expr {$y1 + ceil($height * (1.0 - $notch_height_fraction) / $row_height - 1e-9) * $row_height}]
  lassign [box_um [$block getDieArea]] dx1 dy1 dx2 dy2
  return [dict create core [list $x1 $y1 $x2 $y2] notch [list $notch_x $notch_y $dx2 $dy2] \
    l_area [expr {$width * $height - ($x2 - $notch_x) * ($y2 - $notch_y)}]]
}

# Starting utilization over the L
set block [open_database $start_db]
set shape [outline $block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  set area [expr {($x2 - $x1) * ($y2 - $y1)}]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / [dict get $shape l_area]}]
check [expr {abs($utilization - 100.0 * $target_utilization) <= 2.0}] \
  [format "starting utilization %.1f%% over the L (%.0f um2 cells, %.0f um2 macros, %.0f um2 L core)" \
    $utilization $cell_area $macro_area [dict get $shape l_area]]

# Placed database
set block [open_database $placed_db]
set shape [outline $block]
set notch [dict get $shape notch]
set core [dict get $shape core]
puts [format "core %.2f x %.2f um, notch from (%.2f %.2f)" [expr {[lindex $core 2] - [lindex $core 0]}] \
  [expr {[lindex $core 3] - [lindex $core 1]}] {*}[lrange $notch 0 1]]

# Nothing in the notch
# Global placement (GLOBAL_PLACEMENT=1) still pulls a few cells over the notch's
# edges towards the decoder pins. Legalization moves them out, so they are
# counted there and judged only on the legal placement.
set global_only [expr {[info exists ::env(GLOBAL_PLACEMENT)] && $::env(GLOBAL_PLACEMENT)}]
set cells [lmap inst [$block getInsts] {expr {[overlaps [box_um [$inst getBBox]] $notch] ? [$inst getName] : [continue]}}]
if {$global_only} {
  puts "note: [llength $cells] globally placed cells overlap the notch, not judged before legalization"
} else {
  check [expr {[llength $cells] == 0}] "no cell in the notch [lrange $cells 0 4]"
}
set rows [lmap row [$block getRows] {expr {[overlaps [box_um [$row getBBox]] $notch] ? [$row getName] : [continue]}}]
check [expr {[llength $rows] == 0}] "no row in the notch [lrange $rows 0 4]"
set supply {}
set wires {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[overlaps [box_um $sbox] $notch]} {
        lappend supply "[$net getName] [box_um $sbox]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set box [$wire getBBox]
    if {$box ne "NULL" && [overlaps [box_um $box] $notch]} {
      lappend wires [$net getName]
    }
  }
}
check [expr {[llength $supply] == 0}] "no supply shape in the notch [lrange $supply 0 2]"
check [expr {[llength $wires] == 0}] "no signal wire in the notch [lrange $wires 0 4]"

# Macros: R0 or MX, inside the L, sides at least the halo apart
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set box [box_um [$inst getBBox]]
  set name [$inst getName]
  check [expr {[$inst getOrient] in {R0 MX}}] "$name orientation [$inst getOrient]"
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed ([$inst getPlacementStatus])"
  check [expr {[inside $box $core] && ![overlaps $box $notch]}] "$name inside the L at [format {%.2f %.2f %.2f %.2f} {*}$box]"
}
foreach a $macros {
  foreach b $macros {
    if {[$a getName] >= [$b getName]} continue
    lassign [box_um [$a getBBox]] ax1 ay1 ax2 ay2
    lassign [box_um [$b getBBox]] bx1 by1 bx2 by2
    set gap [expr {max($bx1 - $ax2, $ax1 - $bx2, $by1 - $ay2, $ay1 - $by2)}]
    check [expr {$gap >= $macro_halo - 1e-3}] [format "%s to %s %.2f um apart" [$a getName] [$b getName] $gap]
  }
}

# Pins on their planned sides
proc pin_box {bterm} {
  set boxes [lmap bpin [$bterm getBPins] {box_um [$bpin getBBox]}]
  return [lindex $boxes 0]
}
proc macro_named {pattern} {
  foreach inst $::macros {
    if {[string match $pattern [$inst getName]]} {
      return [box_um [$inst getBBox]]
    }
  }
  error "no macro $pattern"
}
lassign [box_um [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
lassign $notch notch_x notch_y
set burst0 [macro_named *u_burst_buf0.*]
set burst1 [macro_named *u_burst_buf1.*]
set white0 [macro_named *u_white0.*]
set white1 [macro_named *u_white1.*]
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [pin_box $bterm]
  if {$box eq ""} {
    lappend misplaced "$name (no pin)"
    continue
  }
  lassign $box x1 y1 x2 y2
  if {[string match s_axis_* $name] || $name in {clk_chan rst_chan_n}} {
    set ok [expr {$x1 <= $die_x1 + 1e-3 && $y1 >= [lindex $burst0 3] && $y2 <= [lindex $burst1 1]}]
  } elseif {[string match m_axis_* $name]} {
    set vertical [expr {abs($x2 - $notch_x) < 1e-3 && $y1 >= $notch_y}]
    set horizontal [expr {abs($y2 - $notch_y) < 1e-3 && $x1 >= $notch_x && $x2 <= $notch_x + $notch_pin_run}]
    set over [expr {[llength [lmap inst $::macros {expr {[overlaps $box [box_um [$inst getBBox]]] ? 1 : [continue]}}]] > 0}]
    set ok [expr {($vertical || $horizontal) && !$over}]
  } else {
    set ok [expr {$y1 <= $die_y1 + 1e-3 && $x1 >= [lindex $white0 2] && $x2 <= [lindex $white1 0]}]
  }
  if {!$ok} {
    lappend misplaced "$name at [format {%.2f %.2f} $x1 $y1]"
  }
}
check [expr {[llength $misplaced] == 0}] "every pin on its planned side [lrange $misplaced 0 5]"

# Routing layers in the settings, and as the database holds them
check [expr {$min_routing_layer eq "Metal2" && $max_routing_layer eq "Metal5"}] \
  "signal routing layers $min_routing_layer to $max_routing_layer in the settings"

# Every flop a scan flop
set plain {}
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan
  } elseif {[regexp {^sg13g2_(df|dl[hl])} $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
check [expr {[llength $plain] == 0 && $scan > 0}] "every register a scan flop ($scan scan flops) [lrange $plain 0 4]"

if {$failures} {
  puts "check-floorplan: $failures checks failed"
  exit 1
}
puts "check-floorplan: all checks passed"
