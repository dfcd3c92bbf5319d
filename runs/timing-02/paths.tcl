# the points of a full report, as {section pin edge master fanout cap slew delay time} or {section text delay time}
proc path_points {path_end args} {
  with_output_to_variable text {
    report_checks -from [get_property $path_end startpoint] {*}[through_cells $path_end] \
      -to [get_property $path_end endpoint] -path_delay max -format full_clock_expanded \
      -fields {slew cap fanout input_pins} -digits 2 {*}$args
  }
  set section launch
  set points {}
  foreach line [split $text \n] {
    if {[regexp {data arrival time} $line]} {
      set section capture
      continue
    }
    if {[regexp {data required time} $line]} {
      set section end
      continue
    }
    if {$section eq "end"} {
      continue
    }
    if {[regexp {^\s*((?:[-0-9.]+\s+)*)([-0-9.]+)\s+([-0-9.]+)\s+([v^])\s+(\S+)(?:\s+\((\S+)\))?\s*$} $line \
          -> leading delay time edge pin master]} {
      set numbers [regexp -all -inline {\S+} $leading]
      lassign {"" "" ""} fanout cap slew
      switch [llength $numbers] {
        3 { lassign $numbers fanout cap slew }
        2 { lassign $numbers cap slew }
        1 { lassign $numbers slew }
      }
      lappend points [list $section $pin $edge $master $fanout $cap $slew $delay $time]
    } elseif {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+(\S.*?)\s*$} $line -> delay time words]} {
      lappend points [list $section $words $delay $time]
    }
  }
  return [list $text $points]
}

# the data path by cell: instance, master, pin in, pin out, wire delay in, cell delay, load, fanout, slew out,
# arrival, slew in and edge out; the launch clock ends at the start register's clock pin
proc path_cells {points start} {
  set cells {}
  set wire 0.0
  set in_pin ""
  set in_slew ""
  set data 0
  foreach point $points {
    if {[lindex $point 0] ne "launch" || [llength $point] != 9} {
      continue
    }
    lassign $point section pin edge master fanout cap slew delay time
    set instance [file dirname $pin]
    if {!$data} {
      if {$instance eq $start} {
        set data 1
        set clock_pin $pin
        set clock_arrival $time
      }
      continue
    }
    if {$fanout ne "" && $instance ne "."} {
      lappend cells [list $instance $master $in_pin [file tail $pin] $wire $delay $cap $fanout $slew $time $in_slew $edge]
      set wire 0.0
    } else {
      set wire $delay
      set in_pin [file tail $pin]
      set in_slew $slew
    }
  }
  lset cells 0 2 [file tail $clock_pin]
  return [list $clock_pin $clock_arrival $cells $wire]
}

# the capture side: the reference register's clock pin and arrival, and the terms by name
proc capture_terms {points} {
  set terms {}
  foreach point $points {
    if {[lindex $point 0] ne "capture"} {
      continue
    }
    if {[llength $point] == 9} {
      dict set terms reference [lindex $point 1]
      dict set terms reference_arrival [lindex $point 8]
    } else {
      lassign $point section words delay time
      dict set terms $words $delay
    }
  }
  return $terms
}

proc start_instance {path_end} {
  return [file dirname [get_full_name [get_property $path_end startpoint]]]
}

# the same path again, by its start and every pin on the way
proc through_cells {path_end} {
  set through {}
  foreach point [lrange [get_property $path_end points] 1 end-1] {
    lappend through -through [get_full_name [get_property $point pin]]
  }
  return $through
}
