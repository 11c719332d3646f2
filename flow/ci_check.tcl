# CI gate after global placement: constraints complete and matching, supplies connected
source flow/settings.tcl
source flow/common.tcl
set_thread_count $::env(THREADS)

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

load_views
read_db $result_dir/3_place_global.odb

# Every name in the SDC must match something. Each pattern is looked up on its
# own, so one dead bit in a list is caught too.
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$command ::ci_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-of_objects -filter}} {
        return [::ci_COMMAND {*}$args]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    foreach pattern $patterns {
      if {![llength [::ci_COMMAND -quiet {*}$options $pattern]]} {
        fail "constraints: COMMAND $pattern matches nothing"
      }
    }
    return [::ci_COMMAND -quiet {*}$options $patterns]
  }]
}
read_constraints $::env(CHECK_MODE)
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$command {}
  rename ::ci_$command ::$command
}
set_routing_rules
estimate_parasitics -placement

# No endpoint or port without a constraint, no register without a clock, no
# loop. The asynchronous inputs are bounded by set_max_delay alone.
with_output_to_variable text {
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock \
    -multiple_clock -loops -generated_clocks
}
set warning ""
set names {}
foreach line [concat [split $text \n] [list "Warning: end"]] {
  if {[regexp {^Warning: (.*)} $line -> next]} {
    if {$warning ne "" && [llength $names]} {
      fail "timing: $warning [lrange $names 0 4]"
    }
    set warning $next
    set names {}
  } elseif {[regexp {^\s+(\S+)} $line -> name]} {
    if {![string match "*input ports missing*" $warning] || $name ni $asynchronous_inputs} {
      lappend names $name
    }
  }
}
puts $text

# Supplies: every cell's supply pins on VDD or VSS, and both grids whole. Cells
# are not on their rows yet, so the grid check covers the fixed ones only.
set block [ord::get_db_block]
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on VDD or VSS"
      }
    }
  }
}
if {$unconnected > 10} {
  fail "supply: [expr {$unconnected - 10}] more supply pins unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "supply: $net grid check: $message"
  }
}

if {[llength $failures]} {
  puts "ci-flow: [llength $failures] failures"
  exit 1
}
puts "ci-flow: constraints, endpoints and supplies clean"
