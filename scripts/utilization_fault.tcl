# Bad databases for check_utilization.tcl: utilization above and below its band,
# a notch that moved, and hold buffers above their share
set start_db $::env(START_DB)
set final_db $::env(FINAL_DB)
set fault_dir $::env(FAULT_DIR)
file mkdir $fault_dir

proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set ::scale [expr {double([[$db getTech] getDbUnitsPerMicron])}]
  return [list $db [[$db getChip] getBlock]]
}
proc area_um2 {master} {
  return [expr {[$master getWidth] * [$master getHeight] / $::scale ** 2}]
}
proc l_area_um2 {block} {
  set core [$block getCoreArea]
  return [expr {[$core dx] * [$core dy] * 0.82 / $::scale ** 2}]
}
proc add_cells {db block master_name prefix area} {
  set master [$db findMaster $master_name]
  set added 0.0
  set index 900000
  while {$added < $area} {
    while {[$block findInst $prefix$index] ne "NULL"} {
      incr index
    }
    odb::dbInst_create $block $master $prefix$index
    set added [expr {$added + [area_um2 $master]}]
    incr index
  }
  return $added
}

# Utilization three points above the band: unplaced buffers added
lassign [open_block $start_db] db block
set added [add_cells $db $block sg13g2_buf_16 selftest_extra [expr {0.04 * [l_area_um2 $block]}]]
odb::write_db $db $fault_dir/utilization_high.odb
puts [format "utilization_high.odb: %.0f um2 of buffers added" $added]

# Utilization three points below: logic gates removed
lassign [open_block $start_db] db block
set removed 0.0
set goal [expr {0.04 * [l_area_um2 $block]}]
foreach inst [$block getInsts] {
  if {$removed >= $goal} break
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_sdf* [$master getName]]} continue
  set removed [expr {$removed + [area_um2 $master]}]
  odb::dbInst_destroy $inst
}
odb::write_db $db $fault_dir/utilization_low.odb
puts [format "utilization_low.odb: %.0f um2 of cells removed" $removed]

# The routing obstructions of the notch moved 100 um down and left
lassign [open_block $start_db] db block
set die [$block getDieArea]
set shift [expr {round(100 * $::scale)}]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] != [$die xMax] || [$box yMax] != [$die yMax]} continue
  set layer [$box getTechLayer]
  set x1 [expr {[$box xMin] - $shift}]
  set y1 [expr {[$box yMin] - $shift}]
  odb::dbObstruction_destroy $obstruction
  odb::dbObstruction_create $block $layer $x1 $y1 [$die xMax] [$die yMax]
}
odb::write_db $db $fault_dir/notch_moved.odb
puts "notch_moved.odb: notch obstructions moved 100 um down and left"

# Hold buffers at 9% of the cell area, named as hold repair names them
lassign [open_block $final_db] db block
set cells 0.0
set hold 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  set cells [expr {$cells + [area_um2 $master]}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold [expr {$hold + [area_um2 $master]}]
  }
}
set needed [expr {(0.09 * $cells - $hold) / 0.91}]
set added [add_cells $db $block sg13g2_dlygate4sd3_1 hold $needed]
odb::write_db $db $fault_dir/hold_heavy.odb
puts [format "hold_heavy.odb: %.0f um2 of hold-named delay cells added" $added]
