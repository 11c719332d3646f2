# Where the kit's views lie, for Yosys and OpenROAD alike

proc cell_liberty {corner} {
  global corners typical_corner platform_dir
  set name [expr {$corner eq "typical" ? [dict get $typical_corner cells] : [dict get $corners $corner cells]}]
  return $platform_dir/lib/sg13g2_stdcell_$name.lib
}

# A macro's LEF or Liberty, from the first folder in sram_dirs that has it
proc macro_view {master kind {corner ""}} {
  global sram_dirs
  set file [expr {$kind eq "lef" ? "lef/$master.lef" : "lib/${master}_$corner.lib"}]
  foreach dir $sram_dirs {
    if {[file exists $dir/$file]} {
      return $dir/$file
    }
  }
  error "no $kind view of $master for '$corner'"
}
