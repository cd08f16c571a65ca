source $::env(FLOW_DIR)/load.tcl
set failures {}

# constraints that match nothing
# read_sdc reports an unmatched object as a warning, so the constraints are read once more with the log captured.
read_libraries
read_db $::env(RESULTS_DIR)/5_dpl.odb
set sdc_log $::env(RESULTS_DIR)/logs/layout_check_sdc.log
log_begin $sdc_log
read_sdc $::env(SDC_FILE)
log_end
set stream [open $sdc_log]
set sdc_text [read $stream]
close $stream
foreach line [split $sdc_text \n] {
  if {[regexp {WARNING STA|not found|does nothing} $line]} {
    lappend failures "constraint: $line"
  }
}
source $::env(SET_RC_TCL)

# unconstrained endpoints
# In func mode scan_en is held at 0, so the scan inputs of the flops are never selected. Sign-off's own check
# takes them as constrained by the case analysis, and so do we.
set setup_log $::env(RESULTS_DIR)/logs/layout_check_setup.log
log_begin $setup_log
check_setup -verbose -unconstrained_endpoints
log_end
set stream [open $setup_log]
set setup_text [read $stream]
close $stream
foreach line [split $setup_text \n] {
  set pin [string trim $line]
  if {$pin eq "" || [regexp {^(generated-by|Warning|\[)} $pin] || [regexp {\s} $pin]} {
    continue
  }
  if {![string match */SI $pin]} {
    lappend failures "unconstrained: $pin"
  }
}

# legal placement, macros included
if {[catch {check_placement} message]} {
  lappend failures "placement: $message"
}
set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro outside the die: [$inst getName]"
  }
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend failures "macro not fixed: [$inst getName] [$inst getPlacementStatus]"
  }
}

# supply connections
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply $net: $message"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend failures "unconnected supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

foreach failure [lrange $failures 0 49] {
  puts "LAYOUT CHECK: $failure"
}
if {[llength $failures]} {
  puts "LAYOUT CHECK FAIL: [llength $failures] problems"
  exit 1
}
puts "LAYOUT CHECK PASS"
