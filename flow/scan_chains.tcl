# Scan chains stitched by placement: chain 0 on clk_chan, chains 1 to 7 on clk_core

set chain_count 8
set band_height 60.0

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The clock port behind a register, through clock gates and buffers
proc clock_root {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set input [expr {[[$driver getMaster] getName] eq $::clock_gate_cell ? "CLK" : "A"}]
    set upstream [[$driver findITerm $input] getNet]
    if {$upstream eq "NULL"} {
      return ""
    }
    return [clock_root $upstream]
  }
  return ""
}

proc net_of_output {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Registers by clock, in a serpentine over bands of the placement
set domains [dict create clk_chan {} clk_core {}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $root]} {
    error "scan register [$inst getName] is clocked from '$root'"
  }
  lassign [$inst getLocation] x y
  set band [expr {int($y / ($band_height * $dbu))}]
  set key [expr {$band % 2 ? -$x : $x}]
  dict lappend domains $root [list $band $key $inst]
}
foreach domain [dict keys $domains] {
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 [dict get $domains $domain]]]
  dict set domains $domain [lmap entry $ordered {lindex $entry 2}]
}

# Chain 0 takes clk_chan, the core registers are cut into seven equal runs
set chains [list [dict get $domains clk_chan]]
set core [dict get $domains clk_core]
set core_chains [expr {$chain_count - 1}]
for {set index 0} {$index < $core_chains} {incr index} {
  set first [expr {$index * [llength $core] / $core_chains}]
  set last [expr {($index + 1) * [llength $core] / $core_chains - 1}]
  lappend chains [lrange $core $first $last]
}

set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $report_dir/scan_chains.txt w]
set index 0
foreach chain $chains {
  # A chain never ends on a synchronizer's first stage
  set end [expr {[llength $chain] - 1}]
  while {[string match *stage1* [[lindex $chain $end] getName]]} {
    set chain [lreplace $chain $end-1 $end [lindex $chain $end] [lindex $chain $end-1]]
  }

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  foreach inst $chain {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set previous [net_of_output $inst Q]
  }

  # The scan output leaves its tie cell for the chain's last register
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $previous

  puts $report [format "chain %d  %-8s %5d registers  %s -> %s" $index [expr {$index ? "clk_core" : "clk_chan"}] \
    [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
close $report
puts [exec cat $report_dir/scan_chains.txt]
