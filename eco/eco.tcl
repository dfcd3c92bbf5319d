source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
set out $::env(ECO_OUT)
file mkdir $out

read_corner_libraries
read_db $::env(ECO_BASE)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_wire_values
set_dont_use $dont_use_cells
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
puts "base revision on the ECO budgets:"
report_corner_slack

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# base placement, to count what the round touches
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# input paths of both interfaces
# The cone runs from each port through its buffers and gates to the first registers. Only these cells may
# be resized, moved or buffered, so that the rest of the routed design stays as signed off.
proc input_cone {bterms} {
  set cone [dict create]
  set registers {}
  set nets [lmap bterm $bterms {$bterm getNet}]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[dict exists $cone [$inst getName]]} {
          continue
        }
        if {[[$inst getMaster] isSequential] || [$inst isBlock]} {
          lappend registers $inst
          continue
        }
        dict set cone [$inst getName] $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [list [dict values $cone] $registers]
}

# the update pins in their order along the south edge, from the west
set update_pins [lsort -command {apply {{a b} {expr {[lindex [$a getFirstPinLocation] 1] - [lindex [$b getFirstPinLocation] 1]}}}} \
  [lmap bterm [$block getBTerms] {if {[string match update_* [$bterm getName]]} {set bterm} else continue}]]
set redirect_pins [lmap bterm [$block getBTerms] {if {[string match redirect_* [$bterm getName]]} {set bterm} else continue}]
lassign [input_cone $update_pins] update_cone update_registers
lassign [input_cone $redirect_pins] redirect_cone redirect_registers
puts "update: [llength $update_pins] pins, [llength $update_cone] cells to [llength $update_registers] registers"
puts "redirect: [llength $redirect_pins] pins, [llength $redirect_cone] cells to [llength $redirect_registers] registers"

# fill out, routes held for the incremental update
remove_fillers
global_route -start_incremental

# update pins to the east edge
# The pins keep their order along the edge, from the south-west end of the old row to the new row's
# south end. They take every second M4 track, as on the south edge, centred on the update registers and
# kept clear of the corner.
set pin_pitch 0.096
set pin_size {0.084 0.024}
set die [$block getDieArea]
set core [$block getCoreArea]
set register_y [expr {[tcl::mathop::+ {*}[lmap inst $update_registers {lindex [$inst getLocation] 1}]] \
  / double([llength $update_registers]) / $micron}]
set span [expr {[llength $update_pins] * $pin_pitch}]
set first_y [expr {max($register_y - $span / 2.0, [$core yMin] / double($micron) + 1.0)}]
set edge_x [expr {[$die xMax] / double($micron) - [lindex $pin_size 0] / 2.0}]
set index 0
foreach bterm $update_pins {
  set y [expr {$first_y + $index * $pin_pitch}]
  place_pin -pin_name [$bterm getName] -layer $pin_layers_horizontal -location [list $edge_x $y] \
    -pin_size $pin_size -force_to_die_boundary
  incr index
}
set moved_pins [lmap bterm $update_pins {$bterm getName}]
puts [format "update pins: east edge, y %.3f to %.3f um" $first_y [expr {$first_y + ($index - 1) * $pin_pitch}]]

# port buffers beside their pins
set port_buffers {}
foreach bterm $update_pins {
  lassign [$bterm getFirstPinLocation] found x y
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      $inst setLocation [expr {[$core xMax] - [[$inst getMaster] getWidth]}] $y
      lappend port_buffers $inst
    }
  }
}
puts "update port buffers moved: [llength $port_buffers]"

# moved cells legalized, unchanged cells locked where they are
proc place_changed {base_cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $base_cells $name]} {
      continue
    }
    if {[dict get $base_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# wires of every net whose pins moved, to be routed again
proc free_changed_nets {base_cells pin_names} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach name $pin_names {
    dict set nets $name [[$block findBTerm $name] getNet]
  }
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_cells $name] && [dict get $base_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "$changed cells added, resized or moved since the base, [dict size $nets] nets to route again"
}

place_changed $base_cells
free_changed_nets $base_cells $moved_pins
global_route -end_incremental -congestion_report_file $out/congestion_pins.txt
estimate_parasitics -global_routing
puts "moved pins at global route:"
report_corner_slack

# repair of the two input cones alone, on the global routes
global_route -start_incremental
set open_cells [dict create]
foreach inst [concat $update_cone $redirect_cone] {
  dict set open_cells [$inst getName] 1
}
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $open_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set open_nets [dict create]
foreach inst [concat $update_cone $redirect_cone] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
      dict set open_nets [[$iterm getNet] getName] 1
    }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $open_nets [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# ECO placement and global routes of the repaired cells
place_changed $base_cells
free_changed_nets $base_cells $moved_pins
global_route -end_incremental -congestion_report_file $out/congestion.txt
estimate_parasitics -global_routing
puts "after repair at global route:"
report_corner_slack

# detailed route
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $out/violations.txt -verbose 1

# fill, supplies and results
filler_placement $filler_cells
global_connect
check_supply_pins
check_placement
write_db $out/$design.odb
write_def $out/$design.def
