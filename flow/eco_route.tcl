# Metal-only ECO, second step: routing of the touched nets in a scratch session

# The router moves wires next to the ones it routes, FIXED and dont_touch included. So every net but the touched
# ones is made special here, with its wires as special wiring, which the router keeps as it finds it. Only the
# touched nets' new wiring leaves this session, spliced into the patched DEF by eco_splice.py.
set_thread_count $::env(NUM_CORES)
set out $::env(ECO_DIR)

# The session is built from the DEF, as the sign-off command's notes on closing advise (section ECOs), since the
# same work on a database read with read_db crashed there.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $out/patched.def
set block [ord::get_db_block]
set instances [llength [$block getInsts]]

set touched {}
set stream [open $out/touched_nets.txt]
foreach name [split [string trim [read $stream]] \n] {
  if {[$block findNet $name] eq "NULL"} {
    error "eco: touched net $name is not in patched.def"
  }
  dict set touched $name 1
}
close $stream

# held nets
# A via's shape is its bounding box, so its origin is that box less the via's own offset.
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
set held_shapes 0
set held_rules {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set held_rules [[$net getNonDefaultRule] getName] [$net getNonDefaultRule]
  }
  $net setSpecial
  incr held
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
}
puts "eco: $held nets held as special wiring, $held_shapes shapes"

# Special wiring has no non-default rule, so the router kept only the layer's own spacing to the clock trunks.
# The touched nets therefore take the held rules' widest spacing on the clock layers for this route, with the
# layers' own widths. The splice drops the rule's name from their wires, which leaves the shapes unchanged.
# Where a new wire enters its pin beside a clock pin, only the layer's own spacing is kept all the same.
set spacings {}
set tech [ord::get_db_tech]
set clock_level [[$tech findLayer $::env(MIN_CLOCK_ROUTING_LAYER)] getRoutingLevel]
set max_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {[$layer getType] ne "ROUTING" || $level < $clock_level || $level > $max_level} {
    continue
  }
  set spacing [$layer getSpacing]
  dict for {name rule} $held_rules {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      set spacing [expr {max($spacing, [$layer_rule getSpacing])}]
    }
  }
  lappend spacings [$layer getName] [expr {$spacing / double([$tech getDbUnitsPerMicron])}]
}
set eco_rule $::env(ECO_ROUTE_RULE)
if {[dict size $held_rules]} {
  create_ndr -name $eco_rule -spacing $spacings
  foreach layer_rule [[$block findNonDefaultRule $eco_rule] getLayerRules] {
    if {[$layer_rule getWidth] != [[$layer_rule getLayer] getWidth]} {
      error "eco: rule $eco_rule has its own width on [[$layer_rule getLayer] getName]"
    }
  }
  foreach name [dict keys $touched] {
    assign_ndr -ndr $eco_rule -net $name
  }
  puts "eco: touched nets routed with spacing $spacings um, after the rules [dict keys $held_rules]"
}

# routing of the touched nets
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -verbose
detailed_route -output_drc $out/scratch_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

set stream [open $out/scratch_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
if {$violations} {
  error "eco: $violations router violations left, see scratch_drc.rpt"
}
if {[llength [$block getInsts]] != $instances} {
  error "eco: the router changed the instance count from $instances to [llength [$block getInsts]]"
}

# Each touched net with two pins or more must now have wires.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && [$net getWire] eq "NULL"} {
    error "eco: touched net $name has $pins pins and no wires"
  }
  set length [expr {[$net getWire] eq "NULL" ? 0 : [[$net getWire] getLength]}]
  puts "eco: routed $name, $pins pins, [format %.2f [expr {$length / double([$tech getDbUnitsPerMicron])}]] um"
}

foreach name [dict keys $touched] {
  [$block findNet $name] setNonDefaultRule NULL
}
write_def $out/scratch.def
