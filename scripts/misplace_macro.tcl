# Bad input for the floorplan check: one whitened bank moved into the notch
set result_dir [expr {[info exists ::env(FLOW_RESULTS)] ? $::env(FLOW_RESULTS) : "build/flow"}]
read_db $result_dir/3_place_detail.odb
set block [ord::get_db_block]
set inst [$block findInst u_white1.u_macro]
set die [$block getDieArea]
$inst setPlacementStatus PLACED
$inst setLocation [expr {[$die xMax] - 700000}] [expr {[$die yMax] - 200000}]
$inst setPlacementStatus FIRM
write_db $result_dir/selftest/macro_in_notch.odb
