# Spare groups: fixed in place, and each still whole with its planned masters
#
# Sourced after every legalisation that follows spares.tcl. A group that has lost a cell, or a cell whose master
# was changed by repair or the threshold stage, stops the stage.
set spare_kinds $::env(SPARE_KINDS)
set spare_groups {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^spare_(g[0-9]+)_([a-z0-9]+)$} [$inst getName] -> group kind]} {
    continue
  }
  if {![dict exists $spare_kinds $kind]} {
    error "spares: [$inst getName] is no planned kind"
  }
  if {[[$inst getMaster] getName] ne [dict get $spare_kinds $kind]} {
    error "spares: [$inst getName] is [[$inst getMaster] getName], planned [dict get $spare_kinds $kind]"
  }
  $inst setPlacementStatus FIRM
  dict lappend spare_groups $group $kind
}
dict for {group kinds} $spare_groups {
  if {[llength $kinds] != [dict size $spare_kinds]} {
    error "spares: group $group holds [lsort $kinds]"
  }
}
puts "spares: [dict size $spare_groups] groups whole and fixed"
