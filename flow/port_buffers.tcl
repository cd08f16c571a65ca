# port buffers
# Sign-off wants a buffer or inverter at every switching port. Repair leaves a port without one where the
# port's register or gate sits close, and a later repair can take one away, so after each repair every such port
# gets a buffer of its own, placed at the pin, which alone shares the port's net. Clock and constant ports are
# left out.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $::env(PORT_BUFFER_SKIP)} {
    continue
  }
  set meets_logic 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set meets_logic 1
    }
  }
  if {!$meets_logic} {
    continue
  }

  # The port keeps its net, which carries the port's name, and every cell pin moves to a new net behind the
  # buffer. Moving the port instead would leave a net named as the port with a second driver.
  set name [string map {[ _ ] _} [$bterm getName]]
  set buffer [odb::dbInst_create $block $buffer_master port_buffer_$name]
  set inner_net [odb::dbNet_create $block port_net_$name]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner_net
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner_net
  } else {
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $net
  }
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  incr added
}
# supply pins of the new buffers
if {$added} {
  global_connect
}
puts "port buffers: $added added"
