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
      if {![get_property [lindex [get_lib_cells -of_objects $cell] 0] is_sequential]} {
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
    lassign [list $::setup_target $::hold_target min 1] target guard other step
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
puts "eco: [llength $endpoints] port path endpoints, setup [format %.1f [worst_slack $endpoints max]] ps,\
  hold [format %.1f [worst_slack $endpoints min]] ps before"

set swaps 0
foreach endpoint $endpoints {
  if {[worst_slack $endpoint max] < $setup_target} {
    incr swaps [mend $endpoint max]
  }
  if {[worst_slack $endpoint min] < $hold_target} {
    incr swaps [mend $endpoint min]
  }
}

# what is left under the targets
set short 0
foreach endpoint $endpoints {
  set setup [worst_slack $endpoint max]
  set hold [worst_slack $endpoint min]
  if {$setup < $setup_target || $hold < $hold_target} {
    puts [format "eco: left %s setup %.1f ps hold %.1f ps" [get_full_name $endpoint] $setup $hold]
    incr short
  }
}
puts "eco: $swaps cells swapped, $short endpoints left under a target, setup\
  [format %.1f [worst_slack $endpoints max]] ps, hold [format %.1f [worst_slack $endpoints min]] ps after"
report_scenes

file delete $spef
write_db $::env(RESULTS_DIR)/9_eco.odb
