# Spare cell groups for metal-only changes, placed after the first global placement
#
# A group holds one cell of each kind that a control-logic change needs (SPARE_KINDS): a scan flop, NAND2, NOR2,
# INV, BUF, XOR2, AOI21, OAI21, AO22 (the kit has no two-input mux; AO22 and the group's INV make one) and a tie of
# each value. Every input is tied to the group's tie-low cell and every output is left open, so that a change made
# in metal alone frees a cell. The gates, the ties and the tie net are dont_touch. The scan flop is not, because a
# dont_touch flop stops the tree builder: its clock pin joins the level's clock net (SPARE_CLOCK), its enable the
# scan enable, its data pin the tie net, and the scan stitching that follows puts it in a chain. An ECO that uses
# it then changes no clock net. The stages after the tree keep spare cells out of repair and threshold swaps by
# their names (spare_*).
#
# Where: a grid of SPARE_PITCH um (x and y, or one for both) over the rows that hold logic, and a grid of SPARE_DENSE_PITCH um over the
# cells whose names match SPARE_DENSE_PATTERNS, where control logic is most likely to change. A grid point holds
# a group only where at least SPARE_MIN_CELLS logic cells lie within half a pitch of it, so groups follow the
# logic and stay out of macros and empty channels. A group that falls in a placement region joins its group,
# since the placer keeps other cells out of a region. Each group's cells stand side by side in the row at the
# point, and are fixed in place after legalisation (detail_place.tcl).

set block [ord::get_db_block]
set db [ord::get_db]

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  return $master
}

# logic cells and their centres
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [$master getType] ne "CORE"} {
    continue
  }
  if {[$master isEndCap] || [string match "TAP*" [$master getName]] || [string match "FILL*" [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

proc count_near {logic x y half} {
  set count 0
  foreach item $logic {
    lassign $item cx cy
    if {abs($cx - $x) <= $half && abs($cy - $y) <= $half} {
      incr count
    }
  }
  return $count
}

# grid points over a box, in database units; the pitch is one figure, or two for x and y
proc grid_points {logic x0 y0 x1 y1 pitch min_cells} {
  set points {}
  lassign [concat $pitch $pitch] pitch_x pitch_y
  set nx [expr {max(1, int(double($x1 - $x0) / $pitch_x))}]
  set ny [expr {max(1, int(double($y1 - $y0) / $pitch_y))}]
  set step_x [expr {double($x1 - $x0) / $nx}]
  set step_y [expr {double($y1 - $y0) / $ny}]
  for {set i 0} {$i < $nx} {incr i} {
    for {set j 0} {$j < $ny} {incr j} {
      set x [expr {int($x0 + ($i + 0.5) * $step_x)}]
      set y [expr {int($y0 + ($j + 0.5) * $step_y)}]
      if {[count_near $logic $x $y [expr {int(min($step_x, $step_y) / 2)}]] >= $min_cells} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [lmap figure $::env(SPARE_PITCH) {expr {int($figure * $dbu)}}]
set min_cells $::env(SPARE_MIN_CELLS)
set points [grid_points $logic [$core xMin] [$core yMin] [$core xMax] [$core yMax] $pitch $min_cells]
set spread [llength $points]

# denser beside the named logic; a dense point close to a point already taken is dropped
set dense_pitch [expr {int($::env(SPARE_DENSE_PITCH) * $dbu)}]
foreach pattern $::env(SPARE_DENSE_PATTERNS) {
  set members {}
  foreach item $logic {
    if {[regexp "^($pattern)" [string map {\\ ""} [[lindex $item 2] getName]]]} {
      lappend members $item
    }
  }
  if {![llength $members]} {
    error "spares: no cell matches the dense pattern $pattern"
  }
  set xs [lsort -integer [lmap item $members {lindex $item 0}]]
  set ys [lsort -integer [lmap item $members {lindex $item 1}]]
  set added 0
  foreach point [grid_points $members [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end] $dense_pitch 1] {
    lassign $point x y
    set near 0
    foreach taken $points {
      lassign $taken tx ty
      if {abs($tx - $x) < $dense_pitch / 2 && abs($ty - $y) < $dense_pitch / 2} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend points $point
      incr added
    }
  }
  puts "spares: $added groups beside $pattern ([llength $members] cells)"
}

# the row at a point
proc row_at {block x y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  return "NULL"
}

proc region_group_at {block x y} {
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        set groups [$region getGroups]
        if {[llength $groups]} {
          return [lindex $groups 0]
        }
      }
    }
  }
  return "NULL"
}

set clock_net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_lo_master [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tie_lo_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]
set flop_master [dict get $::env(SPARE_KINDS) flop]

# groups in order of their points, south to north and west to east
set points [lsort -integer -index 0 [lsort -integer -index 1 $points]]
set site [expr {int($::env(SITE_WIDTH) * $dbu)}]
set index 0
set cells 0
set in_regions 0
foreach point $points {
  lassign $point x y
  set row [row_at $block $x $y]
  if {$row eq "NULL"} {
    continue
  }
  set group_name [format "g%03d" $index]
  incr index
  set region_group [region_group_at $block $x $y]
  if {$region_group ne "NULL"} {
    incr in_regions
  }
  lassign [$row getOrigin] row_x row_y
  set cursor [expr {$row_x + (($x - $row_x) / $site) * $site}]

  set tie [odb::dbInst_create $block [spare_master $tie_lo_master] "spare_${group_name}_tielo"]
  set tie_net [odb::dbNet_create $block "spare_${group_name}_lo"]
  [$tie findITerm $tie_lo_pin] connect $tie_net
  set members [list $tie]
  foreach {kind master_name} $::env(SPARE_KINDS) {
    if {$kind eq "tielo"} {
      continue
    }
    set inst [odb::dbInst_create $block [spare_master $master_name] "spare_${group_name}_$kind"]
    lappend members $inst
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$master_name eq $flop_master && $pin eq $::env(SCAN_CLOCK_PIN)} {
        $iterm connect $clock_net
      } elseif {$master_name eq $flop_master && $pin eq $::env(SCAN_SE_PIN)} {
        $iterm connect $scan_enable
      } elseif {$master_name eq $flop_master && $pin eq $::env(SCAN_SI_PIN)} {
        # joined by the stitching
      } else {
        $iterm connect $tie_net
      }
    }
  }
  foreach inst $members {
    $inst setOrient [$row getOrient]
    $inst setLocation $cursor $row_y
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + [[$inst getMaster] getWidth]}]
    if {$region_group ne "NULL"} {
      $region_group addInst $inst
    }
    if {[[$inst getMaster] getName] ne $flop_master} {
      $inst setDoNotTouch 1
    }
    incr cells
  }
  $tie_net setDoNotTouch 1
}

# The revision's ties are kept as they are.
set revision 0
foreach inst [$block getInsts] {
  if {[string match "*u_revision*" [$inst getName]]} {
    $inst setDoNotTouch 1
    incr revision
  }
}

set level_cells [llength [$block getInsts]]
puts [format "spares: %d groups (%d on the grid, the rest beside named logic, %d in placement regions), %d cells" \
  $index $spread $in_regions $cells]
puts "spares: $revision revision tie cells held"
