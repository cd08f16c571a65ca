source $::env(FLOW_DIR)/scenes.tcl
load_scenes 8_drt

# Threshold swaps on the routed database
# Each listed register input gets the hold buffers nearest to it, up to ECO_SWAPS of them, in the faster Vt.
# The two flavours share footprint and pins, so the wiring stays as it is.
set block [ord::get_db_block]
set db [ord::get_db]
set swaps 0
set stream [open $::env(ECO_PIN_FILE)]
foreach line [split [read $stream] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string index $name 0] eq "#"} {
    continue
  }
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    error "eco: no pin $name"
  }
  set done 0
  while {$done < $::env(ECO_SWAPS)} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match "hold*" [$inst getName]] || ![regexp {^(BUFx\d+)_ASAP7_75t_R$} $master -> size]} {
      break
    }
    set faster [$db findMaster ${size}_ASAP7_75t_SL]
    if {$faster eq "NULL"} {
      error "eco: no master ${size}_ASAP7_75t_SL"
    }
    $inst swapMaster $faster
    puts "eco: [$inst getName] $master -> [$faster getName] ahead of $name"
    incr swaps
    incr done
    set iterm [$inst findITerm A]
  }
  if {!$done} {
    error "eco: no hold buffer drives $name"
  }
}
close $stream
puts "eco: $swaps cells swapped"

write_db $::env(RESULTS_DIR)/9_eco.odb
