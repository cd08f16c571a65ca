source $::env(FLOW_DIR)/scenes.tcl
load_scenes 8_drt

# extracted wires, as the final stage reads them
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/9_eco_input.spef
write_spef $spef
read_spef $spef
read_modes_after_tree
read_spef $spef

# Threshold swaps on the port paths
# Each endpoint of a port path in ECO_PORTS whose setup slack is under ECO_SETUP_TARGET has the cells of its
# worst setup path turned to the next faster Vt, the slowest cell first, as long as the hold slack of every
# endpoint that the cell reaches stays at ECO_HOLD_TARGET or more. An endpoint whose hold slack is under
# ECO_HOLD_TARGET has the cells of its worst hold path turned slower, as long as setup stays at
# ECO_SETUP_TARGET. Setup counts at every slow scene and hold at every fast one, since each side takes the
# worst of all scenes. The flavours share footprint and pins, so the wiring stays as it is, and with no
# endpoint under a target nothing changes.
set setup_target $::env(ECO_SETUP_TARGET)
set hold_target $::env(ECO_HOLD_TARGET)
# Output ports take a setup target of their own (ECO_OUTPUT_SETUP_TARGET, ECO_SETUP_TARGET where unset): flat
# timing counts their external delay from another reference register than the top alone does.
set output_setup_target $setup_target
if {[info exists ::env(ECO_OUTPUT_SETUP_TARGET)]} {
  set output_setup_target $::env(ECO_OUTPUT_SETUP_TARGET)
}
proc setup_target_of {endpoint} {
  if {[get_property $endpoint is_port]} {
    return $::output_setup_target
  }
  return $::setup_target
}
set vt_order {R L SL}
set db [ord::get_db]

proc twin {master step} {
  if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base vt]} {
    return NULL
  }
  set index [expr {[lsearch $::vt_order $vt] + $step}]
  if {$index < 0 || $index >= [llength $::vt_order]} {
    return NULL
  }
  return [$::db findMaster ${base}_ASAP7_75t_[lindex $::vt_order $index]]
}

# combinational cells of the worst path, those furthest from the new Vt first and then the slowest arc, so
# that LVT is used before SLVT
proc path_cells {endpoint side step} {
  set path [lindex [find_timing_paths -to $endpoint -path_delay $side -sort_by_slack] 0]
  set cells {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output" && $previous ne ""} {
      set cell [get_cells -of_objects $pin]
      set vt [lindex [split [get_property $cell ref_name] _] end]
      set rank [lsearch $::vt_order $vt]
      if {$step < 0} {
        set rank [expr {[llength $::vt_order] - 1 - $rank}]
      }
      # spare cells are never swapped, by name
      if {![get_property [lindex [get_lib_cells -of_objects $cell] 0] is_sequential]
          && ![string match "spare_*" [get_full_name $cell]]} {
        lappend cells [list $rank [expr {$arrival - $previous}] [get_full_name $cell]]
      }
    }
    set previous $arrival
  }
  set ranked [lsort -integer -index 0 [lsort -real -decreasing -index 1 $cells]]
  return [lmap entry $ranked { lindex $entry 2 }]
}

proc worst_slack {objects side} {
  set worst 1e30
  foreach object $objects {
    set slack [get_property $object slack_$side]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

proc reached_endpoints {cell} {
  return [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -flat]
}

# Swaps the cells of one endpoint's worst path while its slack on one side is under the target and the other
# side stays at its own target. Returns the swaps made.
proc mend {endpoint side} {
  if {$side eq "max"} {
    lassign [list [setup_target_of $endpoint] $::hold_target min 1] target guard other step
  } else {
    lassign [list $::hold_target $::setup_target max -1] target guard other step
  }
  set swaps 0
  set tried {}
  while {[worst_slack $endpoint $side] < $target} {
    set done 0
    foreach name [path_cells $endpoint $side $step] {
      if {$name in $tried} continue
      set inst [[ord::get_db_block] findInst $name]
      set master [$inst getMaster]
      set swapped [twin $master $step]
      if {$swapped eq "NULL"} {
        lappend tried $name
        continue
      }
      set reached [reached_endpoints [get_cells $name]]
      $inst swapMaster $swapped
      if {[worst_slack $reached $other] < $guard} {
        $inst swapMaster $master
        lappend tried $name
        continue
      }
      puts "eco: $name [$master getName] -> [$swapped getName] for [get_full_name $endpoint]"
      incr swaps
      set done 1
      break
    }
    if {!$done} break
  }
  return $swaps
}

# Where the data path has no swap left, the capture register's clock moves instead: the leaf buffer that drives
# its clock pin is turned faster for hold (an earlier clock) or slower for setup (a later one). The leaf clocks
# other registers too, so the swap stands only if every endpoint that its registers capture or launch into keeps
# both sides: a port path endpoint at its target, any other endpoint at ECO_INNER_SETUP and ECO_INNER_HOLD, or
# in either case no worse than before. The swap keeps footprint and pins, so no wire moves.
proc leaf_driver {endpoint} {
  set cell [get_cells -of_objects $endpoint]
  set inst [[ord::get_db_block] findInst [get_full_name $cell]]
  if {$inst eq "NULL" || [$inst findITerm $::env(SCAN_CLOCK_PIN)] eq "NULL"} {
    return NULL
  }
  set net [[$inst findITerm $::env(SCAN_CLOCK_PIN)] getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc leaf_endpoints {leaf} {
  set ends {}
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set cell [get_cells [[$iterm getInst] getName]]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin name] ne $::env(SCAN_CLOCK_PIN)} {
        lappend ends $pin
      }
    }
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $outputs]} {
      set ends [concat $ends [get_fanout -from $outputs -endpoints_only -flat]]
    }
  }
  return $ends
}

proc slack_floor {end side} {
  set port_end [dict exists $::port_end [get_full_name $end]]
  if {$side eq "max"} {
    return [expr {$port_end ? [setup_target_of $end] : $::env(ECO_INNER_SETUP)}]
  }
  return [expr {$port_end ? $::hold_target : $::env(ECO_INNER_HOLD)}]
}

proc mend_clock {endpoint side} {
  set step [expr {$side eq "min" ? 1 : -1}]
  set target [expr {$side eq "min" ? $::hold_target : $::setup_target}]
  set swaps 0
  while {[worst_slack $endpoint $side] < $target} {
    set leaf [leaf_driver $endpoint]
    if {$leaf eq "NULL"} break
    set master [$leaf getMaster]
    set swapped [twin $master $step]
    if {$swapped eq "NULL"} break
    set ends [leaf_endpoints $leaf]
    set before {}
    foreach end $ends {
      dict set before $end [list [worst_slack $end max] [worst_slack $end min]]
    }
    set start [worst_slack $endpoint $side]
    $leaf swapMaster $swapped
    set keep [expr {[worst_slack $endpoint $side] > $start}]
    foreach end $ends {
      if {!$keep} break
      foreach check {max min} old [dict get $before $end] {
        set new [worst_slack $end $check]
        if {$new < [slack_floor $end $check] && $new < $old} {
          set keep 0
          break
        }
      }
    }
    if {!$keep} {
      $leaf swapMaster $master
      break
    }
    puts "eco: clock leaf [$leaf getName] [$master getName] -> [$swapped getName] for [get_full_name $endpoint]"
    incr swaps
  }
  return $swaps
}

# endpoints of the port paths
set endpoints {}
foreach port [get_ports -filter "direction == input" $::env(ECO_PORTS)] {
  foreach end [get_fanout -from $port -endpoints_only -flat] {
    if {![get_property $end is_port]} {
      lappend endpoints $end
    }
  }
}
foreach port [get_ports -filter "direction == output" $::env(ECO_PORTS)] {
  lappend endpoints $port
}
set endpoints [lsort -unique $endpoints]
set port_end {}
foreach endpoint $endpoints {
  dict set port_end [get_full_name $endpoint] 1
}
puts "eco: [llength $endpoints] port path endpoints, setup [format %.1f [worst_slack $endpoints max]] ps,\
  hold [format %.1f [worst_slack $endpoints min]] ps before"

set swaps 0
foreach endpoint $endpoints {
  if {[worst_slack $endpoint max] < [setup_target_of $endpoint]} {
    incr swaps [mend $endpoint max]
  }
  if {[worst_slack $endpoint min] < $hold_target} {
    incr swaps [mend $endpoint min]
  }
}

# the clock, for what the data paths left
set clock_swaps 0
foreach endpoint $endpoints {
  if {[get_property $endpoint is_port]} continue
  if {[worst_slack $endpoint min] < $hold_target} {
    incr clock_swaps [mend_clock $endpoint min]
  }
  if {[worst_slack $endpoint max] < $setup_target} {
    incr clock_swaps [mend_clock $endpoint max]
  }
}
puts "eco: $clock_swaps clock leaves swapped"

# what is left under the targets
set short 0
foreach endpoint $endpoints {
  set setup [worst_slack $endpoint max]
  set hold [worst_slack $endpoint min]
  if {$setup < [setup_target_of $endpoint] || $hold < $hold_target} {
    puts [format "eco: left %s setup %.1f ps hold %.1f ps" [get_full_name $endpoint] $setup $hold]
    incr short
  }
}
puts "eco: $swaps cells swapped, $short endpoints left under a target, setup\
  [format %.1f [worst_slack $endpoints max]] ps, hold [format %.1f [worst_slack $endpoints min]] ps after"
report_scenes

file delete $spef
write_db $::env(RESULTS_DIR)/9_eco.odb
