source [file join [file dirname [info script]] settings.tcl]
set out $::env(CONGESTION_OUT)
file mkdir $out

# the clocked design, read as the route stage reads it
read_corner_libraries
read_db $::env(CONGESTION_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_wire_values
set_dont_use $dont_use_cells

# the route stage's first global route, with no repair after it
set_routing_layers -signal $route_signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $route_signal_layers $route_layer_adjustment
global_route -congestion_report_file $out/overflow.txt -verbose
write_global_route_segments $out/segments.txt

# the router's own grid, capacity and usage by layer
# The usage also counts the tracks that blockages and the layer adjustment take, which the map finds by
# taking off the wires of the segments file.
set grid [[ord::get_db_block] getGCellGrid]
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
set table [open $out/gcells.txt w]
puts $table "x [$grid getGridX]"
puts $table "y [$grid getGridY]"
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getRoutingLevel] == 0} {
    continue
  }
  foreach kind {capacity usage} command {getCapacity getUsage} {
    for {set row 0} {$row < $rows} {incr row} {
      set values {}
      for {set column 0} {$column < $columns} {incr column} {
        lappend values [$grid $command $layer $column $row]
      }
      puts $table "[$layer getName] $kind $row $values"
    }
  }
}
close $table
