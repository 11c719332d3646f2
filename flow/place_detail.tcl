# Electrical and setup repair at both corners, then legal placement
source flow/settings.tcl
source flow/common.tcl
set_thread_count $::env(THREADS)

open_stage $result_dir/3_place_global.odb
estimate_parasitics -placement

buffer_ports
repair_design -slew_margin 10 -cap_margin 10
detailed_placement -max_displacement $detail_max_displacement
estimate_parasitics -placement

# Legalizing the repaired cells costs some of what repair won, so a second
# round follows on the worst endpoints alone
foreach tns_share {100 0} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns $tns_share
  detailed_placement -max_displacement $detail_max_displacement
  estimate_parasitics -placement
}
optimize_mirroring
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_stage 3_place_detail
write_db $result_dir/3_place_detail.odb
