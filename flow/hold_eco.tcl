source $::env(FLOW_DIR)/scenes.tcl
load_scenes 9_eco

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# extracted wires, as the final stage reads them
proc annotate {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/9_hold_input.spef
  write_spef $spef
  read_spef $spef
  read_modes_after_tree
  read_spef $spef
  file delete $spef
}
annotate

# Hold repair on the routed database
# Global route reads the hold of scan-shift paths between gated branches of the tree up to 30 ps better than
# the extracted wires do, and these paths are register to register, so no threshold swap can mend them. Buffers
# go in where the hold slack is under HOLD_ECO_MARGIN, and only the nets of the new buffers and of the cells
# that moved to make room for them are routed again.
proc worst_hold {} {
  set slacks {}
  foreach mode $::scene_modes {
    foreach path [find_timing_paths -path_delay min -scenes ${mode}_fast -group_path_count 1] {
      lappend slacks [get_property $path slack]
    }
  }
  return [tcl::mathfunc::min {*}$slacks]
}
set margin $::env(HOLD_ECO_MARGIN)
set hold [worst_hold]
puts [format "hold eco: worst hold %.1f ps before, margin %.1f ps" $hold $margin]
set block [ord::get_db_block]
if {$hold < $margin} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  remove_fillers
  global_route -start_incremental
  repair_timing -hold -hold_margin $margin -skip_pin_swap -skip_gate_cloning
  detailed_placement

  # The new buffers and every cell that made room for them lose their nets' old wires.
  set added 0
  set moved 0
  set cut {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      if {[dict get $before $name] eq [$inst getLocation]} {
        continue
      }
      incr moved
    } else {
      incr added
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $cut} {
        lappend cut [$net getName]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
    }
  }
  puts "hold eco: $added buffers added, $moved cells moved, [llength $cut] nets routed again"
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  detailed_route -output_drc $::env(RESULTS_DIR)/9_hold_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  set stream [open $::env(RESULTS_DIR)/9_hold_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  if {$violations} {
    write_db $::env(RESULTS_DIR)/9_hold_unclean.odb
    error "hold eco: $violations violations left, see 9_hold_drc.rpt"
  }
  source $::env(FLOW_DIR)/spare_hold.tcl
  annotate
  puts [format "hold eco: worst hold %.1f ps after" [worst_hold]]
}
report_scenes
write_db $::env(RESULTS_DIR)/9_hold.odb
