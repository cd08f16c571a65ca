source $::env(FLOW_DIR)/load.tcl

# netlist
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_libraries
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

# inventory for the floorplan script
set block [ord::get_db_block]
set swap_map {}
foreach pair $::env(SCAN_SWAP) {
  dict set swap_map {*}[split $pair =]
}
proc master_area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}
set cell_area 0.0
set scan_area 0.0
set flops 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros [list [$inst getName] [$master getName] \
      [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[dict exists $swap_map [$master getName]]} {
    incr flops
    set scan_master [[ord::get_db] findMaster [dict get $swap_map [$master getName]]]
    set scan_area [expr {$scan_area + [master_area $scan_master] - [master_area $master]}]
  }
}
set stream [open $::env(RESULTS_DIR)/inventory.tsv w]
puts $stream "design\t$::env(DESIGN_NAME)"
puts $stream "cell_area\t$cell_area"
puts $stream "scan_area\t$scan_area"
puts $stream "flops\t$flops"
foreach macro $macros {
  puts $stream "macro\t[join $macro \t]"
}
foreach bterm [$block getBTerms] {
  puts $stream "port\t[$bterm getName]\t[$bterm getIoType]\t[$bterm getSigType]"
}
close $stream
puts "cells [llength [$block getInsts]], cell area [format %.1f $cell_area] um2,\
  scan flops $flops (+[format %.1f $scan_area] um2), macros [llength $macros]"

# die, macros and pins from the plan
exec $::env(PYTHON) $::env(FLOW_DIR)/floorplan.py $::env(RESULTS_DIR)/inventory.tsv \
  $::env(RESULTS_DIR)/floorplan_plan.tcl >@ stdout 2>@ stderr
source $::env(RESULTS_DIR)/floorplan_plan.tcl

# port registers: the flops on a port's net, through buffers and inverters
proc buffer_like {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  expr {$inputs == 1 && $outputs == 1}
}

# Inputs are followed to their loads, outputs back to their driver.
proc port_registers {net forward} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {($forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal])
        || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst findITerm $::env(SCAN_CLOCK_PIN)] ne "NULL"} {
      lappend flops $inst
      continue
    }
    if {![buffer_like $inst]} {
      continue
    }
    foreach other [$inst getITerms] {
      if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
        lappend flops {*}[port_registers [$other getNet] $forward]
      }
    }
  }
  return $flops
}

foreach {name box pattern} $port_regions {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach bterm [$block getBTerms] {
    if {![regexp "^($pattern)\$" [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach flop [port_registers [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT"}]] {
      if {[$flop getRegion] eq "NULL"} {
        $group addInst $flop
        incr members
      }
    }
  }
  puts "floorplan: $members port registers held in $name ([$region getRegionType])"
}

foreach {name boxes pattern} $stage_regions {
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[$inst getRegion] eq "NULL" && [regexp "^($pattern)" [string map {\\ ""} [$inst getName]]]} {
      $group addInst $inst
      incr members
    }
  }
  puts "floorplan: $members spine stage registers held in $name"
}

# taps
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x [lindex $::env(MACRO_HALO) 0] \
  -halo_width_y [lindex $::env(MACRO_HALO) 1]

report_design_area
write_db $::env(RESULTS_DIR)/1_floorplan.odb
