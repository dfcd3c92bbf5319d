source [file join [file dirname [info script]] .. .. flow settings.tcl]

# slow corner and functional mode, set up as the sign-off command's timing session, with the parasitics read
# before the constraints and again after them
read_libraries
read_db $::env(TRACE_DATABASE)
read_spef $::env(TRACE_SPEF)
set ::clock_tree_built 1
foreach {name value} {SIGNOFF_CORNER SS SIGNOFF_ROLE slow SIGNOFF_MODE func} {
  set ::$name $value
  set ::env($name) $value
}
read_sdc $::env(TRACE_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(TRACE_SPEF)
source [file join [file dirname [info script]] paths.tcl]

set report [open $::env(TRACE_OUT) w]
proc say {args} {
  puts $::report [join $args]
  puts [join $args]
}

proc worst_path {} {
  set paths [find_timing_paths -to [get_ports $::env(TRACE_PORT)] -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no setup path to $::env(TRACE_PORT)"
  }
  return [lindex $paths 0]
}

# The command times an output budget from the late clock arrival at its reference register, with no clock
# reconvergence credit, where this session's timer would take the early arrival and the credit (30 ps less
# on the base). So the budget is set here against the clock edge, less that late arrival, at the register
# that the command chose, which its facts file names: this timer ranks the registers' arrivals a few fs
# apart from the command's and can pick another register of the same mean arrival.
set signoff_slack ""
set reference ""
if {[info exists ::env(TRACE_FACTS)] && $::env(TRACE_FACTS) ne ""} {
  set facts [open $::env(TRACE_FACTS)]
  while {[gets $facts line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "slack" && [lindex $fields 1] eq "max" && [lindex $fields 5] eq $::env(TRACE_PORT)} {
      set signoff_slack [expr {[lindex $fields 4] * 1000.0}]
    }
    if {[lindex $fields 0] eq "nearest"} {
      dict set nearest {*}[split [lindex $fields 1] ,]
    }
  }
  close $facts
  set path [worst_path]
  set own_slack [get_property $path slack]
  set terms [capture_terms [lindex [path_points $path] 1]]
  set clock [get_full_name [get_property $path endpoint_clock]]
  set budget [expr {-[dict get $terms "output external delay"]}]
  set own_reference [dict get $terms reference]
  set reference [dict get $nearest $clock]
  set_output_delay -clock $clock -reference_pin [get_pins $reference] -max $budget [get_ports $::env(TRACE_PORT)]
  set early_slack [get_property [worst_path] slack]
  with_output_to_variable text {report_arrival -digits 4 [get_pins $reference]}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> reference_early reference_late]} {
    error "no clock arrival at $reference"
  }
  set_output_delay -clock $clock -max [expr {$budget - $reference_late}] [get_ports $::env(TRACE_PORT)]
}

# worst setup path to the port, as built
set path [worst_path]
lassign [path_points $path] text points
lassign [path_cells $points [start_instance $path]] clock_pin launch_arrival cells port_wire
set terms [capture_terms $points]
set built_slack [get_property $path slack]
say "== $::env(TRACE_PORT) setup at SS, [file tail $::env(TRACE_DATABASE)] with [file tail $::env(TRACE_SPEF)]"
say [format "slack %.2f ps, from %s" $built_slack [get_full_name [get_property $path startpoint]]]
if {$signoff_slack ne ""} {
  say [format "sign-off command's own figure %.2f ps, apart %.2f ps" $signoff_slack [expr {$built_slack - $signoff_slack}]]
}
say "launch clock at $clock_pin: $launch_arrival"
if {$reference ne ""} {
  say "the command's reference register: $reference, clock $reference_early early, $reference_late late"
  say [format "this timer's own basis: %.2f ps from %s, early arrival and credit; %.2f ps from the command's register" \
    $own_slack $own_reference $early_slack]
} else {
  say "reference register: [dict get $terms reference], clock [dict get $terms reference_arrival]"
}
foreach word {"clock uncertainty" "clock reconvergence pessimism" "output external delay"} {
  if {[dict exists $terms $word]} {
    say "$word: [dict get $terms $word]"
  }
}
say ""
say [format "%-34s %-22s %7s %7s %7s %7s %4s %7s" instance master "wire in" cell stage "load fF" fo "slew"]
set original {}
foreach cell $cells {
  lassign $cell instance master in_pin out_pin wire delay cap fanout slew time
  say [format "%-34s %-22s %7.2f %7.2f %7.2f %7s %4s %7s" $instance $master $wire $delay [expr {$wire + $delay}] \
    $cap $fanout $slew]
  dict set original $instance $master
}
say [format "%-34s %-22s %7.2f" "wire to $::env(TRACE_PORT)" "" $port_wire]
set data_delay [expr {[lindex $cells end 9] + $port_wire - $launch_arrival}]
say [format "data path %.2f ps from the clock pin" $data_delay]
say "\n$text"

# What-if: the path cells swapped to other masters, one case at a time and re-timed on the same parasitics.
# No extraction runs again, so every wire keeps the resistance and capacitance of the layout as built, and
# only the pin capacitances of the swapped cells change. The parasitics are read once more after each swap,
# to show that the timer's own update gives the same slack.
if {[info exists ::env(TRACE_CASES)] && $::env(TRACE_CASES) ne ""} {
  source $::env(TRACE_CASES)
  set start [get_full_name [get_property $path startpoint]]
  set through [through_cells $path]
  say "== what-if on the same wires, slack in ps: the path as built (from $start), and the worst path to $::env(TRACE_PORT)"
  say [format "%-26s %8s %8s %8s %8s  %s" case path change "re-read" worst "worst start, or the path's cells (wire+cell)"]
  say [format "%-26s %8.2f %8s %8s %8.2f" "as built" $built_slack "" "" $built_slack]
  foreach {name swaps} $trace_cases {
    foreach {instance master} $swaps {
      if {![dict exists $original $instance]} {
        error "what-if $name: $instance is not on the path"
      }
      replace_cell [get_cells $instance] $master
    }
    set same [lindex [find_timing_paths -from $start {*}$through -to [get_ports $::env(TRACE_PORT)] -path_delay max] 0]
    set same_slack [get_property $same slack]
    set worst [worst_path]
    set cells_now [lindex [path_cells [lindex [path_points $same] 1] [start_instance $same]] 2]
    read_spef $::env(TRACE_SPEF)
    set reread [get_property [lindex [find_timing_paths -from $start {*}$through -to [get_ports $::env(TRACE_PORT)] \
      -path_delay max] 0] slack]
    set worst_start [get_full_name [get_property $worst startpoint]]
    say [format "%-26s %8.2f %+8.2f %8.2f %8.2f  %s" $name $same_slack [expr {$same_slack - $built_slack}] $reread \
      [get_property $worst slack] [expr {$worst_start eq $start ? "" : $worst_start}]]
    say [format "%-26s %s" "" [join [lmap cell $cells_now {
      format "%s %.1f+%.1f" [lindex $cell 1] [lindex $cell 4] [lindex $cell 5]
    }] ", "]]
    foreach {instance master} $swaps {
      replace_cell [get_cells $instance] [dict get $original $instance]
    }
    read_spef $::env(TRACE_SPEF)
  }
  say [format "restored: %.2f ps" [get_property [worst_path] slack]]
}

# library delay of one cell's arc on the path, at the input slew that the path sees there and at given loads
proc liberty_text {master} {
  foreach lib $::env(SLOW_LIBS) {
    if {![info exists ::liberty_cache($lib)]} {
      set ::liberty_cache($lib) [exec zcat -f $lib]
    }
    set start [string first "cell ($master)" $::liberty_cache($lib)]
    if {$start >= 0} {
      set end [string first "\n  cell (" $::liberty_cache($lib) [expr {$start + 1}]]
      return [list $lib [string range $::liberty_cache($lib) $start [expr {$end < 0 ? "end" : $end}]]]
    }
  }
  error "no slow library holds $master"
}

proc table_values {text name} {
  regexp "$name \\(\"(\[^\"\]*)\"\\)" $text -> values
  return [lmap value [split $values ,] {string trim $value}]
}

# linear in each index, and extrapolated past the table's ends, as the timer does
proc bracket {axis value} {
  set last [expr {[llength $axis] - 2}]
  for {set low 0} {$low < $last && $value > [lindex $axis $low+1]} {incr low} {}
  return $low
}

proc lookup {master out_pin related out_edge slew load} {
  lassign [liberty_text $master] lib text
  set pin [string first "pin ($out_pin)" $text]
  set timing [string first "related_pin : \"$related\"" $text $pin]
  set table_name [expr {$out_edge eq "^" ? "cell_rise" : "cell_fall"}]
  set table_start [string first $table_name $text $timing]
  set table [string range $text $table_start [string first "\}" $text $table_start]]
  set slews [table_values $table index_1]
  set loads [table_values $table index_2]
  regexp {values \((.*)\);} $table -> rows
  set grid [lmap row [regexp -all -inline {"[^"]*"} [string map {\\ ""} $rows]] {
    lmap value [split [string trim $row \"] ,] {string trim $value}
  }]
  set i [bracket $slews $slew]
  set j [bracket $loads $load]
  set x1 [lindex $slews $i]
  set x2 [lindex $slews $i+1]
  set y1 [lindex $loads $j]
  set y2 [lindex $loads $j+1]
  set u [expr {($slew - $x1) / ($x2 - $x1)}]
  set v [expr {($load - $y1) / ($y2 - $y1)}]
  set d11 [lindex $grid $i $j]
  set d12 [lindex $grid $i $j+1]
  set d21 [lindex $grid $i+1 $j]
  set d22 [lindex $grid $i+1 $j+1]
  return [expr {(1 - $u) * (1 - $v) * $d11 + (1 - $u) * $v * $d12 + $u * (1 - $v) * $d21 + $u * $v * $d22}]
}

if {[info exists trace_arc]} {
  lassign $trace_arc instance masters loads
  foreach cell $cells {
    if {[lindex $cell 0] eq $instance} {
      lassign $cell instance master in_pin out_pin wire delay cap fanout slew time in_slew out_edge
    }
  }
  say [format "== library arc %s %s -> %s (%s out) at the input slew seen as built, %s ps; as built %.2f ps at %s fF" \
    $instance $in_pin $out_pin $out_edge $in_slew $delay $cap]
  say [format "%-22s %s" "master, ps" [join [lmap load $loads {format "%8s %8s" "${load} fF" "x1.05"}]]]
  foreach master $masters {
    say [format "%-22s %s" $master [join [lmap load $loads {
      set value [lookup $master $out_pin $in_pin $out_edge $in_slew $load]
      format "%8.2f %8.2f" $value [expr {1.05 * $value}]
    }]]]
  }
}
close $report
