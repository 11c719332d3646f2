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
save_image -width 2400 {*}$options [file rootname $database].png
