# Scan chains by location

set block [ord::get_db_block]
set si_pin $::env(SCAN_SI_PIN)
set so_pin $::env(SCAN_OUT_PIN)
set clock_pin $::env(SCAN_CLOCK_PIN)
set scan_masters [lmap pair $::env(SCAN_SWAP) {lindex [split $pair =] 1}]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# clock domain of a flop: the port that its clock pin traces back to through
# buffers, inverters and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inputs {}
    set clocks {}
    foreach candidate [[$driver getInst] getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
        lappend inputs $candidate
        if {[[$candidate getMTerm] getSigType] eq "CLOCK"} {
          lappend clocks $candidate
        }
      }
    }
    if {[llength $clocks] == 1} {
      set iterm [lindex $clocks 0]
    } elseif {[llength $inputs] == 1} {
      set iterm [lindex $inputs 0]
    } else {
      return ""
    }
  }
  return ""
}

set domain_of {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0} {
    dict lappend domain_of [clock_root [$inst findITerm $clock_pin]] $inst
  }
}
dict for {root flops} $domain_of {
  if {[dict exists $::env(SCAN_CHAIN_PLAN) $root]} {
    puts "scan: [llength $flops] flops on clock '$root'"
  } else {
    puts "scan: [llength $flops] flops on clock '$root' are in no chain"
  }
}

# the register behind a data pin, through buffers and inverters
proc data_source {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inputs {}
    foreach candidate [[$driver getInst] getITerms] {
      if {[$candidate isInputSignal]} {
        lappend inputs $candidate
      }
    }
    if {[llength $inputs] != 1} {
      return [$driver getInst]
    }
    set iterm [lindex $inputs 0]
  }
  return ""
}

# Crossing flops take their data straight from a flop of another domain, as the
# first stage of a synchronizer does. No chain ends on one, and a second stage
# follows its first stage in the chain, so that the first stage still drives
# only the second.
set crossing {}
set next_stage {}
dict for {root flops} $domain_of {
  foreach flop $flops {
    set source [data_source [$flop findITerm D]]
    if {$source eq "" || [$source findITerm $clock_pin] eq "NULL"} {
      continue
    }
    if {[clock_root [$source findITerm $clock_pin]] in [list $root ""]} {
      continue
    }
    dict set crossing $flop 1
    foreach candidate $flops {
      if {[data_source [$candidate findITerm D]] eq $flop} {
        dict set next_stage $flop $candidate
      }
    }
  }
}
puts "scan: [dict size $crossing] crossing flops, [dict size $next_stage] of them synchronizer first stages"

# order: a snake through horizontal bands, cut into equal chains
proc snake {flops bands} {
  set core [[ord::get_db_block] getCoreArea]
  set band_height [expr {double([$core dy]) / $bands}]
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set band [expr {int(($y - [$core yMin]) / $band_height)}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $flop]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

set port_index $::env(SCAN_PORT_FIRST)
set chain_list {}
foreach {root count} $::env(SCAN_CHAIN_PLAN) {
  if {![dict exists $domain_of $root]} {
    error "scan: no flops on clock $root"
  }
  set order [snake [dict get $domain_of $root] [expr {$count * 4}]]
  set seconds [dict values $next_stage]
  set sequence {}
  foreach flop $order {
    if {[lsearch -exact $seconds $flop] >= 0} {
      continue
    }
    lappend sequence $flop
    if {[dict exists $next_stage $flop]} {
      lappend sequence [dict get $next_stage $flop]
    }
  }
  for {set turn 0} {$turn < [llength $sequence] && [dict exists $crossing [lindex $sequence end]]} {incr turn} {
    set sequence [linsert [lrange $sequence 0 end-1] 0 [lindex $sequence end]]
  }
  set total [llength $sequence]
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set end [expr {($chain + 1) * $total / $count}]
    while {$end < $total && [dict exists $crossing [lindex $sequence [expr {$end - 1}]]]} {
      incr end
    }
    lappend chain_list $port_index [lrange $sequence $start [expr {$end - 1}]]
    set start $end
    incr port_index
  }
}

# Chain ends: in a domain that SCAN_CHAIN_ENDS names (pairs of clock port and pattern), every chain ends on a
# register whose name matches the pattern, so that the scan output is known after reset. The pattern names
# registers that the reset sets and that take no data, such as the live flags. For each chain the unused match
# nearest to the chain's old end is taken out of its place and put last. Crossing flops and synchronizer
# second stages are never taken.
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set chain_ends [expr {[info exists ::env(SCAN_CHAIN_ENDS)] ? $::env(SCAN_CHAIN_ENDS) : {}}]
set chain_root {}
foreach {root count} $::env(SCAN_CHAIN_PLAN) {
  for {set chain 0} {$chain < $count} {incr chain} {
    lappend chain_root $root
  }
}
dict for {root pattern} $chain_ends {
  if {![dict exists $domain_of $root]} {
    error "scan: SCAN_CHAIN_ENDS names clock $root, which has no chain"
  }
  set seconds [dict values $next_stage]
  set candidates {}
  foreach flop [dict get $domain_of $root] {
    if {[regexp $pattern [$flop getName]] && ![dict exists $crossing $flop] && [lsearch -exact $seconds $flop] < 0} {
      lappend candidates $flop
    }
  }
  set chains_here 0
  foreach r $chain_root {
    if {$r eq $root} {
      incr chains_here
    }
  }
  if {[llength $candidates] < $chains_here} {
    error "scan: [llength $candidates] registers match the chain-end pattern of clock $root, for $chains_here chains"
  }
  set used {}
  set position 0
  foreach {index flops} $chain_list {
    if {[lindex $chain_root $position] eq $root} {
      set old_end [lindex $flops end]
      set best ""
      foreach candidate $candidates {
        if {[dict exists $used $candidate]} {
          continue
        }
        if {$best eq "" || [distance $candidate $old_end] < [distance $best $old_end]} {
          set best $candidate
        }
      }
      dict set used $best 1
      # out of whichever chain holds it, and last in this one
      set moved {}
      foreach {other other_flops} $chain_list {
        set at [lsearch -exact $other_flops $best]
        if {$at >= 0} {
          set other_flops [lreplace $other_flops $at $at]
        }
        if {$other == $index} {
          lappend other_flops $best
        }
        lappend moved $other $other_flops
      }
      set chain_list $moved
      puts "scan: chain $index ends on [$best getName]"
    }
    incr position
  }
}
foreach {index flops} $chain_list {
  if {[llength $flops] > $::env(SCAN_CHAIN_MAX)} {
    error "scan: chain $index holds [llength $flops] flops, over $::env(SCAN_CHAIN_MAX)"
  }
}

# stitch
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach {index flops} $chain_list {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan: no port pair for chain $index"
  }
  set net [$scan_in getNet]
  foreach flop $flops {
    [$flop findITerm $si_pin] connect $net
    set net [output_net $flop $so_pin]
  }

  # The port was tied off in the netlist: the tie cell goes once it drives nothing.
  set old_net [$scan_out getNet]
  $scan_out connect $net
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old_net
    }
  }
  puts $report "chain $index [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
}
close $report
puts "scan: [expr {[llength $chain_list] / 2}] chains stitched, see scan_chains.txt"
