source [file join [file dirname [info script]] settings.tcl]

# one corner in the session, shift mode
set corner $::env(SCAN_ENABLE_CORNER)
if {$corner eq "ss"} {
  set corner_libs $::env(SLOW_LIBS)
} elseif {$corner eq "ff"} {
  set corner_libs $::env(FAST_LIBS)
} else {
  error "unknown corner $corner"
}
foreach lib [concat $corner_libs $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(SCAN_ENABLE_DATABASE)
set ::SIGNOFF_MODE shift
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_wire_values

if {![file exists $::env(SCAN_ENABLE_SPEF)]} {
  error "parasitics $::env(SCAN_ENABLE_SPEF) are missing"
}
read_spef $::env(SCAN_ENABLE_SPEF)

set block [ord::get_db_block]
set port [$block findBTerm scan_en]
if {$port eq "NULL"} {
  error "no port named scan_en"
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc timing_pin {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    error "no timing pin for $name"
  }
  return $pins
}

# Endpoints of the net, through buffers and any other logic up to registers, clock gates, register files
# and ports. Every cell that the walk passes through counts as part of the net's tree.
set endpoints [dict create]
set tree_cells [dict create]
set queue [list [$port getNet]]
set seen [dict create [[$port getNet] getName] 1]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      dict set endpoints port:[$bterm getName] other
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^SDF} $master] && $pin eq "SE"} {
      dict set endpoints [pin_name $iterm] scan_flop
      continue
    }
    if {[regexp {^ICG} $master] && $pin eq "SE"} {
      dict set endpoints [pin_name $iterm] clock_gate
      continue
    }
    if {[$inst isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]} {
      dict set endpoints [pin_name $iterm] other
      continue
    }
    dict incr tree_cells $master
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $seen [[$output getNet] getName]]} {
        dict set seen [[$output getNet] getName] 1
        lappend queue [$output getNet]
      }
    }
  }
}
if {[dict size $endpoints] == 0} {
  error "scan_en reaches no endpoint"
}

# one path from scan_en to each endpoint, at each side
set path_count [expr {4 * [dict size $endpoints]}]
set worst_path [dict create]
foreach side {max min} {
  set slacks [dict create]
  set clocks [dict create]
  foreach end [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count $path_count \
      -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
    set name [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
      dict set clocks $name [get_full_name [get_property $end endpoint_clock]]
    }
    if {![dict exists $worst_path $side] || $slack < [lindex [dict get $worst_path $side] 1]} {
      dict set worst_path $side [list $name $slack]
    }
  }
  set slack_$side $slacks
  set clock_$side $clocks
}

# Endpoints go by the pin as the timer names it, and a port by its own name.
proc timer_name {name} {
  if {[string match port:* $name]} {
    return [string range $name 5 end]
  }
  return [get_full_name [timing_pin $name]]
}
set keys [dict create]
dict for {name kind} $endpoints {
  dict set keys [timer_name $name] $kind
}

set classes {scan_flop clock_gate other}
set rows [dict create]
foreach kind $classes {
  dict set rows $kind [dict create count 0 setup "" setup_at "" hold "" hold_at "" no_setup 0 no_hold 0 ring_clk 0]
}
set unheld_ring 0
dict for {key kind} $keys {
  dict with rows $kind {
    incr count
    if {[dict exists $slack_max $key]} {
      set slack [dict get $slack_max $key]
      if {$setup eq "" || $slack < $setup} {
        set setup $slack
        set setup_at $key
      }
      if {[dict get $clock_max $key] eq "ring_clk"} {
        incr ring_clk
      }
    } else {
      incr no_setup
    }
    if {[dict exists $slack_min $key]} {
      set slack [dict get $slack_min $key]
      if {$hold eq "" || $slack < $hold} {
        set hold $slack
        set hold_at $key
      }
    } else {
      incr no_hold
      if {[dict exists $clock_max $key] && [dict get $clock_max $key] eq "ring_clk"} {
        incr unheld_ring
      }
    }
  }
}

# paths that end beyond the walk
set beyond 0
foreach key [concat [dict keys $slack_max] [dict keys $slack_min]] {
  if {![dict exists $keys $key]} {
    incr beyond
  }
}

proc figure {value} {
  return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

set out $::env(SCAN_ENABLE_OUT)
set report [open $out w]
puts $report "database $::env(SCAN_ENABLE_DATABASE)"
puts $report "parasitics extracted ([file tail $::env(SCAN_ENABLE_SPEF)])"
puts $report "corner $corner mode $::SIGNOFF_MODE"
puts $report "clk period [get_property [get_clocks clk] period] ps, ring_clk period [get_property [get_clocks ring_clk] period] ps"
set tree_total [tcl::mathop::+ 0 {*}[dict values $tree_cells]]
puts $report "cells between the pin and the endpoints: $tree_total"
foreach master [lsort [dict keys $tree_cells]] {
  puts $report "tree_cell $master [dict get $tree_cells $master]"
}

# classes
puts $report "\n== classes (ps)"
puts $report [format "%-11s %9s %8s %9s %9s %8s %8s  %s" class endpoints ring_clk setup hold no_setup no_hold \
  "worst setup and hold endpoints"]
foreach kind $classes {
  dict with rows $kind {
    puts $report [format "%-11s %9d %8d %9s %9s %8d %8d  %s" $kind $count $ring_clk [figure $setup] [figure $hold] \
      $no_setup $no_hold [expr {$count == 0 ? "-" : "[string map {\\ {}} $setup_at] [string map {\\ {}} $hold_at]"}]]
  }
}
puts $report "endpoints with no hold path that capture on ring_clk: $unheld_ring"
puts $report "paths from scan_en that end outside the walk: $beyond"
close $report

# worst paths in full
foreach side {max min} title {setup hold} {
  set report [open $out a]
  puts $report "\n== worst $title path"
  close $report
  if {![dict exists $worst_path $side]} {
    set report [open $out a]
    puts $report "none"
    close $report
    continue
  }
  set endpoint [lindex [dict get $worst_path $side] 0]
  set target [expr {[llength [get_ports -quiet $endpoint]] == 1 ? [get_ports $endpoint] : [get_pins $endpoint]}]
  report_checks -from [get_ports scan_en] -to $target -path_delay $side -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $out
}
puts "wrote $out"
