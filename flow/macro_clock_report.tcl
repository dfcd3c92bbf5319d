set bound $::env(MACRO_CLOCK_PIN_SKEW_PS)
if {![string is double -strict $bound] || $bound <= 0} {
  error "MACRO_CLOCK_PIN_SKEW_PS is '$bound', not a positive number of ps"
}

# register-file rows of each corner's tree report
set columns {master rclk wclk skew regs reg_mean reg_min reg_max to_wclk farthest}
set rows [dict create]
set failures {}
dict for {corner path} $::env(TREE_REPORTS) {
  set label [string toupper $corner]
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  if {[lsearch -exact $lines "corner $corner"] < 0} {
    error "$path is no report of the $label corner"
  }
  set start [lsearch -exact $lines "== register-file clock pins (ps)"]
  if {$start < 0} {
    error "$path has no register-file section"
  }
  dict set rows $corner {}
  foreach line [lrange $lines $start+3 end] {
    if {[string trim $line] eq ""} {
      break
    }
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] < 11} {
      error "unparsed line in $path: $line"
    }
    set name [lindex $fields 0]
    set problem [join [lrange $fields 11 end]]
    if {$problem ne ""} {
      lappend failures "TREE FAIL: $name: $problem at $label"
    } elseif {![string is double -strict [lindex $fields 4]] || ![string is double -strict [lindex $fields 9]]} {
      error "unparsed line in $path: $line"
    } elseif {abs([lindex $fields 4]) > $bound} {
      lappend failures [format "TREE FAIL: %s: rclk and wclk %.1f ps apart at %s, over %s ps" $name \
        [expr {abs([lindex $fields 4])}] $label $bound]
    }
    dict set rows $corner $name [lrange $fields 1 10]
  }
  if {[dict size [dict get $rows $corner]] == 0} {
    error "$path lists no register file"
  }
}

# the same register files at every corner
set corners [dict keys $rows]
set names [lsort -dictionary [dict keys [dict get $rows [lindex $corners 0]]]]
foreach corner $corners {
  if {[lsort -dictionary [dict keys [dict get $rows $corner]]] ne $names} {
    error "the register files of the [string toupper $corner] corner differ from the [string toupper [lindex $corners 0]] corner's"
  }
}

# table and corner summaries
set out [open $::env(TREE_SUMMARY_OUT) w]
puts $out "register-file clock pins, bound $bound ps on the pin pair (ps)"
puts $out "skew is wclk less rclk, to_wclk the write registers' mean less wclk, farthest the register farthest from wclk"
set header [list instance]
foreach corner $corners {
  lappend header {*}[lmap column {skew to_wclk farthest} {string cat [string toupper $corner] " " $column}]
}
puts $out [format "%-52s[string repeat { %12s} [expr {[llength $header] - 1}]]" {*}$header]
foreach name $names {
  set line [format %-52s $name]
  foreach corner $corners {
    set row [dict get $rows $corner $name]
    foreach column {skew to_wclk farthest} {
      append line [format " %12s" [lindex $row [lsearch $columns $column]]]
    }
  }
  puts $out $line
}
puts $out ""

set widest 0.0
foreach corner $corners {
  set label [string toupper $corner]
  set skew -1.0
  set means {}
  set far ""
  dict for {name row} [dict get $rows $corner] {
    lassign $row master rclk wclk pair regs reg_mean reg_min reg_max to_wclk farthest
    if {![string is double -strict $pair] || ![string is double -strict $farthest]} {
      continue
    }
    if {abs($pair) > $skew} {
      set skew [expr {abs($pair)}]
      set skew_name $name
    }
    lappend means $to_wclk
    if {$far eq "" || abs($farthest) > abs($far)} {
      set far $farthest
      set far_name $name
    }
  }
  if {$far eq ""} {
    set summary "$label: no register file measured"
  } else {
    set summary [format "%s: pin pairs within %.1f ps (%s), write registers' mean %+.1f to %+.1f ps from wclk, farthest register %+.1f ps (%s)" \
      $label $skew $skew_name [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $far $far_name]
    set widest [expr {max($widest, $skew)}]
  }
  puts $out $summary
  puts $summary
}

# verdict
set labels [lmap corner $corners {string toupper $corner}]
set corner_list [lindex $labels end]
if {[llength $labels] > 1} {
  set corner_list "[join [lrange $labels 0 end-1] {, }] and $corner_list"
}
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts $out $failure
    puts $failure
  }
  close $out
  exit 1
}
set verdict [format "TREE PASS: %d register files, clock pins within %.1f ps of each other at %s (bound %s ps)" \
  [llength $names] $widest $corner_list $bound]
puts $out $verdict
puts $verdict
close $out
