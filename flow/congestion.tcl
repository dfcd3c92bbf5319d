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
