source [file join [file dirname [info script]] settings.tcl]
set out $::env(LAYOUT_OUT)
file mkdir $out

read_corner_libraries
read_db $::env(LAYOUT_CLOCKED)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_wire_values
set_dont_use $dont_use_cells

# global route
set_routing_layers -signal $route_signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_layer_adjustment
global_route -congestion_report_file $out/congestion.txt -verbose
estimate_parasitics -global_routing
puts "at global route:"
report_corner_slack

# repair on the global routes, and the moved cells routed again
repair_design
repair_timing -setup_margin 0 -hold_margin $hold_margin
repair_design
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repaired.txt
estimate_parasitics -global_routing
puts "after repair at global route:"
report_corner_slack
report_design_area
report_check_types -violators -max_slew -max_capacitance -max_fanout > $out/limits.txt

# The last hold repair can put a small buffer in front of a net of many loads and leave its slew over the
# limit, so the design is repaired once more where a limit is still violated.
set limits_file [open $out/limits.txt]
set violations [regexp -all {VIOLATED} [read $limits_file]]
close $limits_file
if {$violations > 0} {
  puts "$violations limits violated after repair, repaired again"
  repair_design
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/congestion_limits.txt
  estimate_parasitics -global_routing
  puts "after the limit repair at global route:"
  report_corner_slack
  report_check_types -violators -max_slew -max_capacitance -max_fanout > $out/limits.txt
}

# Where an M5 track crosses a register file's pin column, the router reaches the pins by V4 vias whose M4
# ends break the line-end spacing to the macro's own M4 obstruction, 76 nm inside its edge. A V4 blockage
# over each pin column leaves the router the M4 access from the channel that the other macros get.
set block [ord::get_db_block]
set cut_layer [[ord::get_db_tech] findLayer V4]
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set column {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$column eq ""} {
      set column $bounds
    }
    lassign $column x1 y1 x2 y2
    set column [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  }
  odb::dbObstruction_create $block $cut_layer {*}$column
}

# detailed route
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $out/violations.txt -verbose 1

# fill, supplies and results, before any extraction
filler_placement $filler_cells
global_connect
check_supply_pins
check_placement
write_db $out/$design.odb
write_def $out/$design.def
