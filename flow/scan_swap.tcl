source $::env(FLOW_DIR)/load.tcl
load_stage 2_pdn

# Plain flops become scan flops of the same drive, with the scan enable joined
# and the scan input left open for stitching after placement. Reset synchronizers
# use flops with an asynchronous clear, which have no scan twin, and stay.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swap_map {}
foreach pair $::env(SCAN_SWAP) {
  dict set swap_map {*}[split $pair =]
}
set exclude $::env(SCAN_EXCLUDE)

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $swap_map $plain]} {
    continue
  }
  set name [$inst getName]
  if {$exclude ne "" && [regexp $exclude $name]} {
    incr kept
    continue
  }

  # odb swaps only between masters with equal pins, so the flop is built anew
  # and joins the group of the old one
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster [dict get $swap_map $plain]] $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  [$scan findITerm $::env(SCAN_SE_PIN)] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped, $kept left by SCAN_EXCLUDE"

global_connect
write_db $::env(RESULTS_DIR)/3_scan.odb
