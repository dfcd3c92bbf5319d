source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join [file dirname [info script]] paths.tcl]

set report [open $::env(TRACE_OUT) w]
proc say {args} {
  puts $::report [join $args]
  puts [join $args]
}

proc named_register {name} {
  set cells [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $cells] != 1} {
    error "no single register $name"
  }
  return $cells
}

# the traced path and the worst one, timed as the stage's own session times them; a path given by the pins
# that it passes is timed again along the same cells
proc trace_path {label scenes {through {}}} {
  set path [lindex [find_timing_paths -from [named_register $::env(TRACE_FROM)] {*}$through \
    -to [named_register $::env(TRACE_TO)] -path_delay max -sort_by_slack {*}$scenes] 0]
  lassign [path_points $path {*}$scenes] text points
  lassign [path_cells $points [start_instance $path]] clock_pin launch cells end_wire
  set terms [capture_terms $points]
  set worst [lindex [find_timing_paths -path_delay max -sort_by_slack {*}$scenes] 0]
  if {![dict exists $terms reference_arrival]} {
    dict set terms reference_arrival "ideal"
  }
  say [format "== %s: %s -> %s, slack %.2f ps; worst %.2f ps, %s -> %s" $label $::env(TRACE_FROM) $::env(TRACE_TO) \
    [get_property $path slack] [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
    [get_full_name [get_property $worst endpoint]]]
  set credit 0
  if {[dict exists $terms "clock reconvergence pessimism"]} {
    set credit [dict get $terms "clock reconvergence pessimism"]
  }
  say "launch clock $launch, capture clock [dict get $terms reference_arrival], reconvergence credit $credit"
  say [format "%-30s %-22s %-34s %7s %7s %7s %4s" instance master "output net" cell "wire" "load fF" fo]
  set table {}
  set wires [concat [lmap cell [lrange $cells 1 end] {lindex $cell 4}] [list $end_wire]]
  foreach cell $cells wire $wires {
    lassign $cell instance master in_pin out_pin wire_in delay cap fanout
    set net [get_full_name [get_nets -of_objects [get_pins $instance/$out_pin]]]
    say [format "%-30s %-22s %-34s %7.2f %7.2f %7s %4s" $instance $master $net $delay $wire $cap $fanout]
    lappend table [list $instance $master $net $delay $wire $cap]
  }
  say "\n$text"
  set capture [dict get $terms reference_arrival]
  if {$capture ne "ideal"} {
    set capture [expr {$capture + $credit}]
  }
  return [list [get_property $path slack] $launch $capture $table \
    [through_cells $path]]
}

# net by net, what the global routes cost against the placement estimate (the driver's delay and the
# wire), with each cell's master and distance from its place after placement
proc compare_stages {clocked routed} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set placed {}
  set names [lmap row [lindex $routed 3] {lindex $row 0}]
  set def [open $::env(TRACE_PLACED_DEF)]
  while {[gets $def line] >= 0} {
    if {[regexp {^\s*-\s+(\S+)\s+(\S+)\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> name master x y]} {
      set name [string map {\\ ""} $name]
      if {$name in $names} {
        dict set placed $name [list $master $x $y]
      }
    }
  }
  close $def

  say "== $::env(TRACE_FROM) -> $::env(TRACE_TO): global routes against the placement estimate, ps"
  say [format "%-30s %-22s %-22s %-34s %7s %7s %7s %7s %7s %7s %7s %7s" instance "master at placement" "master now" \
    "output net" cell wire stage "load fF" cell wire "load fF" "moved um"]
  say [format "%-30s %-22s %-22s %-34s %31s %23s" "" "" "" "" "change on global routes" "after the clock tree"]
  set total 0.0
  foreach before [lindex $clocked 3] after [lindex $routed 3] {
    lassign $before instance master net cell_before wire_before cap_before
    lassign $after - - - cell_after wire_after cap_after
    lassign [[$block findInst $instance] getLocation] x y
    if {[dict exists $placed $instance]} {
      lassign [dict get $placed $instance] placed_master placed_x placed_y
      set moved [format %.1f [expr {hypot($x - $placed_x, $y - $placed_y) / double($micron)}]]
    } else {
      set placed_master "new after placement"
      set moved "-"
    }
    set change [expr {$wire_after - $wire_before + $cell_after - $cell_before}]
    set total [expr {$total + $change}]
    say [format "%-30s %-22s %-22s %-34s %+7.2f %+7.2f %+7.2f %+7.2f %7.2f %7.2f %7.2f %7s" $instance $placed_master \
      $master $net [expr {$cell_after - $cell_before}] [expr {$wire_after - $wire_before}] $change \
      [expr {$cap_after - $cap_before}] $cell_before $wire_before $cap_before $moved]
  }
  say [format "data path %+.2f ps, launch clock %+.2f, capture clock with its credit %+.2f; slack %.2f -> %.2f" \
    $total [expr {[lindex $routed 1] - [lindex $clocked 1]}] [expr {[lindex $routed 2] - [lindex $clocked 2]}] \
    [lindex $clocked 0] [lindex $routed 0]]
}

# The global route of the routing stage depends on the timing that the session holds when it runs, so each
# stage is timed in a session of its own, set up as the stage's own script is, and the clock tree's figures
# reach the routing session through a file.
switch $::env(TRACE_STAGE) {
  place {
    read_libraries
    read_db $::env(TRACE_PLACED)
    read_sdc $::env(TRACE_SDC)
    set_wire_values
    estimate_parasitics -placement
    trace_path placement {}
  }
  cts {
    read_corner_libraries
    read_db $::env(TRACE_CLOCKED)
    set ::clock_tree_built 1
    read_sdc $::env(TRACE_SDC)
    set_wire_values
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    puts "after the clock tree:"
    report_corner_slack
    set record [open $::env(TRACE_RECORD) w]
    puts $record [trace_path "after the clock tree, placement estimate" {-scenes slow}]
    close $record
  }
  route {
    read_corner_libraries
    read_db $::env(TRACE_CLOCKED)
    set ::clock_tree_built 1
    read_sdc $::env(TRACE_SDC)
    set_wire_values
    set_dont_use $dont_use_cells
    set_routing_layers -signal $route_signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $route_signal_layers $route_layer_adjustment
    global_route -congestion_report_file [file rootname $::env(TRACE_OUT)]_congestion.txt
    estimate_parasitics -global_routing
    puts "at global route:"
    report_corner_slack
    set record [open $::env(TRACE_RECORD)]
    set clocked [read $record]
    close $record
    trace_path "at global route, worst path to the same register" {-scenes slow}
    set routed [trace_path "at global route, along the same cells as after the clock tree" {-scenes slow} \
      [lindex $clocked 4]]
    compare_stages $clocked $routed
  }
}
close $report
