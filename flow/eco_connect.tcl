# Metal-only ECO, first step: connection edits on the routed top
#
# The change file (ECO_CHANGES) holds one edit a line, applied in order. A # starts a comment. Names are written
# as the routed DEF writes them, with escaped brackets (u_ahb.hold_wdata\[0\]$_DFFE_PP_).
#
#   create_net NET          a new net, without pins
#   disconnect INST PIN     takes the pin off its net
#   connect INST PIN NET    puts an open pin on a net
#
# For example, a spare inverter is put between a flop's scan input and the net that fed it:
#
#   create_net eco_si_3
#   disconnect spare_4_inv A
#   connect spare_4_inv A _11136_
#   connect spare_4_inv Y eco_si_3
#   disconnect u_ahb.hold_wdata\[0\]$_DFFE_PP_ SI
#   connect u_ahb.hold_wdata\[0\]$_DFFE_PP_ SI eco_si_3
#
# A pin must be disconnected before it goes onto another net. The step stops on a name that the database lacks,
# on a second driver, on a supply pin or net, and on an input left open. Cells are never added, moved or
# swapped. Every net that gains or loses a pin loses its wires and is listed in touched_nets.txt for routing.

set_thread_count $::env(NUM_CORES)
set base $::env(ECO_BASE)
set out $::env(ECO_DIR)
if {[file normalize $out] eq [file normalize $base]} {
  error "eco: the output folder $out is the base layout's own"
}
file mkdir $out

read_db $base/final.odb
set block [ord::get_db_block]

# Runs an edit of a pin with dont_touch lifted from its cell and net, and puts both back as they were.
proc with_touch {pin net body} {
  set inst [$pin getInst]
  set held [list [$inst isDoNotTouch] [$net isDoNotTouch]]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  uplevel 1 $body
  $inst setDoNotTouch [lindex $held 0]
  $net setDoNotTouch [lindex $held 1]
}

proc placements {block} {
  set places {}
  foreach inst [$block getInsts] {
    lappend places [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return [lsort $places]
}

proc fail {number message} {
  error "eco: line $number of $::env(ECO_CHANGES): $message"
}

proc find_pin {block number inst_name pin_name} {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    fail $number "no instance $inst_name"
  }
  set pin [$inst findITerm $pin_name]
  if {$pin eq "NULL"} {
    fail $number "$inst_name ([[$inst getMaster] getName]) has no pin $pin_name"
  }
  if {[[$pin getMTerm] getSigType] in {POWER GROUND}} {
    fail $number "$inst_name $pin_name is a supply pin"
  }
  return $pin
}

proc is_driver {pin} {
  return [expr {[$pin getIoType] in {OUTPUT INOUT}}]
}

proc drivers {net} {
  set names {}
  foreach pin [$net getITerms] {
    if {[is_driver $pin]} {
      lappend names "[[$pin getInst] getName] [[$pin getMTerm] getName]"
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] in {INPUT INOUT}} {
      lappend names "port [$port getName]"
    }
  }
  return $names
}

set before [placements $block]

# edits
set stream [open $::env(ECO_CHANGES)]
set lines [split [read $stream] \n]
close $stream

set touched {}
set opened {}
set edits 0
set number 0
foreach line $lines {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  if {![llength $words]} {
    continue
  }
  set arguments [lassign $words command]
  switch -- $command {
    create_net {
      if {[llength $arguments] != 1} {
        fail $number "create_net takes one net name"
      }
      set name [lindex $arguments 0]
      if {[$block findNet $name] ne "NULL"} {
        fail $number "net $name exists already"
      }
      odb::dbNet_create $block $name
      dict set touched $name 1
    }
    disconnect {
      if {[llength $arguments] != 2} {
        fail $number "disconnect takes an instance and a pin"
      }
      set pin [find_pin $block $number {*}$arguments]
      set net [$pin getNet]
      if {$net eq "NULL"} {
        fail $number "[join $arguments] is not connected"
      }
      if {[$net isSpecial]} {
        fail $number "[join $arguments] is on the supply net [$net getName]"
      }
      # Spare cells and their tie nets are dont_touch in the base; the edit lifts that for itself only.
      with_touch $pin $net {$pin disconnect}
      dict set touched [$net getName] 1
      dict set opened [join $arguments] $pin
    }
    connect {
      if {[llength $arguments] != 3} {
        fail $number "connect takes an instance, a pin and a net"
      }
      lassign $arguments inst_name pin_name net_name
      set pin [find_pin $block $number $inst_name $pin_name]
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        fail $number "no net $net_name"
      }
      if {[$net isSpecial]} {
        fail $number "$net_name is a supply net"
      }
      if {[$pin getNet] ne "NULL"} {
        fail $number "$inst_name $pin_name is on [[$pin getNet] getName]: disconnect it first"
      }
      set driven [drivers $net]
      if {[is_driver $pin] && [llength $driven]} {
        fail $number "$net_name is driven by [join $driven {, }] already"
      }
      with_touch $pin $net {$pin connect $net}
      dict set touched $net_name 1
      dict unset opened "$inst_name $pin_name"
    }
    default {
      fail $number "unknown edit $command"
    }
  }
  incr edits
  puts "eco: [string trim $line]"
}
if {!$edits} {
  error "eco: $::env(ECO_CHANGES) holds no edit"
}

# what the edits leave
# An open output is a normal spare, an open input is a floating gate.
foreach {name pin} $opened {
  if {[$pin getIoType] eq "INPUT"} {
    error "eco: $name is left open"
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set driven [drivers $net]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {[llength $driven] > 1} {
    error "eco: $name has [llength $driven] drivers: [join $driven {, }]"
  }
  if {![llength $driven] && $pins} {
    error "eco: $name has loads but no driver"
  }
}

set after [placements $block]
if {[llength $after] != [llength $before]} {
  error "eco: the instance count went from [llength $before] to [llength $after]"
}
if {$after ne $before} {
  foreach old $before new $after {
    if {$old ne $new} {
      error "eco: placement changed: $old became $new"
    }
  }
}

# The touched nets lose their wires, which the routing step then draws anew.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "eco: touched $name, [llength [$net getITerms]] instance pins, [llength [$net getBTerms]] ports"
}
puts "eco: $edits edits, [dict size $touched] touched nets, [llength $after] instances unchanged"

set stream [open $out/touched_nets.txt w]
puts $stream [join [lsort [dict keys $touched]] \n]
close $stream
write_def $out/patched.def
write_db $out/patched.odb
