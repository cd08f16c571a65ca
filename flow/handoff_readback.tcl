source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/handoff_timing.tcl

# Every check is made and each failure printed, so that one run shows all that is wrong.
set level $::env(DESIGN_NAME)
set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_VIEWS)
set failures 0
proc fail {message} {
  puts "handoff: FAIL $message"
  incr ::failures
}

# kit, blocks and the level's own views
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(HANDOFF_MACRO_LEFS) $views/$level.lef] {
  read_lef $lef
}
set libs [concat $::env(LIB_FILES) $::env(HANDOFF_MACRO_LIBS)]
foreach lib [concat $libs $views/${level}_$corner.lib] {
  read_liberty $lib
}
read_verilog $views/$level.v
link_design $level

# masters without Liberty must be physical only
set block [ord::get_db_block]
set counts {}
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getName]
}
dict for {master count} $counts {
  if {[llength [get_lib_cells -quiet */$master]]} {
    continue
  }
  set signals [lmap mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    $mterm getName
  }]
  if {[llength $signals]} {
    fail "$master ($count instances) has pins [lrange $signals 0 4] and no Liberty cell"
  } else {
    puts "handoff: physical-only $master $count"
  }
}
puts "handoff: $level links [llength [$block getInsts]] instances of [dict size $counts] masters"

# The level's abstract and Liberty view must have exactly the netlist's ports.
set ports {}
foreach port [get_ports *] {
  dict set ports [get_name $port] [get_property $port direction]
}
set lef_pins {}
foreach mterm [[[ord::get_db] findMaster $level] getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    dict set lef_pins [$mterm getName] [string map {inout bidirect} [string tolower [$mterm getIoType]]]
  }
}
set library ${level}_$corner
set lib_pins {}
foreach pin [get_lib_pins $library/$level/*] {
  dict set lib_pins [get_name $pin] [get_property $pin direction]
}
foreach {view pins} [list $level.lef $lef_pins $library.lib $lib_pins] {
  dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
      fail "$view has no pin $name"
    } elseif {[dict get $pins $name] ne $direction} {
      fail "$view has $name as [dict get $pins $name], the netlist as $direction"
    }
  }
  dict for {name direction} $pins {
    if {![dict exists $ports $name]} {
      fail "$view has a pin $name that the netlist lacks"
    }
  }
}
puts "handoff: $level has [dict size $ports] ports, $level.lef [dict size $lef_pins] pins, $library.lib [dict size $lib_pins] pins"

# each mode's constraints of this corner, then the parasitics
foreach mode $::env(HANDOFF_MODES) {
  read_sdc -mode $mode $views/${level}_${mode}_$corner.sdc
}
foreach mode $::env(HANDOFF_MODES) {
  define_scene $mode -mode $mode -liberty $libs
}
read_spef $views/$level.spef

# Only a driver without loads may lack parasitics.
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
set unloaded 0
foreach line [split $report \n] {
  if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
    if {$partial} {
      fail "$partial drivers have parasitics in part"
    }
    continue
  }
  if {[regexp {^Found \d+ unannotated drivers} $line] || [string trim $line] eq ""} {
    continue
  }
  set driver [string trim $line]
  set iterm [$block findITerm $driver]
  if {$iterm eq "NULL"} {
    fail "$driver is unannotated and is no instance pin"
    continue
  }
  set net [$iterm getNet]
  set loads 0
  if {$net ne "NULL"} {
    set loads [llength [$net getBTerms]]
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        incr loads
      }
    }
  }
  if {$loads} {
    fail "$driver drives loads without parasitics"
  } else {
    incr unloaded
  }
}
if {![info exists partial]} {
  fail "no parasitic annotation report"
}
puts "handoff: $level.spef leaves $unloaded drivers without loads unannotated"

# The same slack at every endpoint as where the constraints were written
foreach mode $::env(HANDOFF_MODES) {
  set stream [open $::env(HANDOFF_WORK)/${level}_${mode}_$corner.digest]
  set written [read $stream]
  close $stream
  foreach side {max min} {
    lassign [timing_digest $side -scenes $mode] count sum
    if {![regexp -line "^$side (\\d+) (\\S+)$" $written -> written_count written_sum]} {
      fail "no $side timing in the digest of $mode"
    } elseif {$count != $written_count || abs($sum - $written_sum) > 0.001} {
      fail "$mode $side timing: $count endpoints with $sum ps of slack, written with $written_count and $written_sum"
    } else {
      puts "handoff: $mode $side timing $count endpoints $sum ps as written"
    }
  }
}

if {$failures} {
  error "handoff: read-back of $level at $corner found $failures faults"
}
puts "handoff: read-back of $level at $corner passed"
