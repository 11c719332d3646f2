# Picture of the placed design, supply straps and pins hidden
source flow/settings.tcl
source flow/common.tcl
load_views
set database [expr {[info exists ::env(IMAGE_DB)] ? $::env(IMAGE_DB) : "$result_dir/3_place_detail.odb"}]
read_db $database

set options {}
foreach control {Nets/Power Nets/Ground Layers/TopMetal1 Layers/TopMetal2} {
  lappend options -display_option [list $control false]
}
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 2400}]
set image [expr {[info exists ::env(IMAGE_FILE)] ? $::env(IMAGE_FILE) : "[file rootname $database].png"}]
save_image -width $width {*}$options $image
