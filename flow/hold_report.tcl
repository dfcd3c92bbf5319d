source [file join [file dirname [info script]] settings.tcl]

# one corner in the session
set corner $::env(HOLD_CORNER)
if {$corner eq "slow"} {
  set corner_libs $::env(SLOW_LIBS)
} elseif {$corner eq "fast"} {
  set corner_libs $::env(FAST_LIBS)
} else {
  error "unknown corner $corner"
}
foreach lib [concat $corner_libs $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(HOLD_DATABASE)
set ::SIGNOFF_MODE $::env(HOLD_MODE)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_wire_values

set block [ord::get_db_block]
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
  if {![file exists $::env(HOLD_SPEF)]} {
    error "parasitics $::env(HOLD_SPEF) are missing"
  }
  read_spef $::env(HOLD_SPEF)
  set parasitics "extracted ([file tail $::env(HOLD_SPEF)])"
} elseif {[[[$block findBTerm clk] getNet] getWire] ne "NULL"} {
  error "$::env(HOLD_DATABASE) is routed and needs its SPEF in HOLD_SPEF"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# hold buffers and delay cells
# Repair names every hold buffer holdN, and no other step uses that prefix.
set hold_buffers {}
set delay_cells 0
set masters [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend hold_buffers $inst
    dict incr masters $master
  }
  if {[regexp {^(HB|DLY)} $master]} {
    incr delay_cells
  }
}
if {[llength $hold_buffers] == 0} {
  error "no hold buffers (holdN) in $::env(HOLD_DATABASE)"
}
set is_hold [dict create]
foreach inst $hold_buffers {
  dict set is_hold [$inst getName] 1
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no input"
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Timing endpoints below a net, through any logic up to registers, register files and ports. A cone
# wider than 2000 nets is cut, and its buffer counts by the endpoints found up to there.
set net_endpoints [dict create]
set cut_cones 0
proc endpoints_below {net} {
  if {[dict exists $::net_endpoints [$net getName]]} {
    return [dict get $::net_endpoints [$net getName]]
  }
  set found {}
  set queue [list $net]
  set seen [dict create [$net getName] 1]
  while {[llength $queue] > 0} {
    if {[dict size $seen] > 2000} {
      incr ::cut_cones
      break
    }
    set queue [lassign $queue current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found port:[$bterm getName]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst isBlock] || [is_register $inst]} {
        lappend found [pin_name $iterm]
        continue
      }
      foreach next [output_nets $inst] {
        if {![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend queue $next
        }
      }
    }
  }
  set found [lsort -unique $found]
  dict set ::net_endpoints [$net getName] $found
  return $found
}

# an input register takes its D from an input port through buffers and inverters alone
proc from_input_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[input_iterm [$driver getInst]] getNet]
  }
}

set classes {regfile_write regfile_read scan input_register scan_enable rest}
proc endpoint_class {name} {
  if {[string match port:* $name]} {
    return rest
  }
  set split [string last / $name]
  set inst [$::block findInst [string range $name 0 [expr {$split - 1}]]]
  set pin [string range $name [expr {$split + 1}] end]
  if {[$inst isBlock]} {
    return [expr {[string match w* $pin] ? "regfile_write" : "regfile_read"}]
  }
  if {$pin eq "SI"} {
    return scan
  }
  if {$pin eq "SE"} {
    return scan_enable
  }
  if {$pin eq "D" && [from_input_port [[$inst findITerm D] getNet]]} {
    return input_register
  }
  return rest
}

# buffers by class
# A buffer whose endpoints fall in several classes counts in the first of them, in the order of the table.
set endpoint_classes [dict create]
set class_buffers [dict create]
set class_endpoints [dict create]
set mixed 0
foreach inst $hold_buffers {
  set kinds {}
  foreach endpoint [endpoints_below [lindex [output_nets $inst] 0]] {
    if {![dict exists $endpoint_classes $endpoint]} {
      dict set endpoint_classes $endpoint [endpoint_class $endpoint]
    }
    set kind [dict get $endpoint_classes $endpoint]
    lappend kinds $kind
    dict set class_endpoints $kind $endpoint 1
  }
  set kinds [lsort -unique $kinds]
  if {[llength $kinds] == 0} {
    error "hold buffer [$inst getName] reaches no endpoint"
  }
  if {[llength $kinds] > 1} {
    incr mixed
  }
  foreach kind $classes {
    if {$kind in $kinds} {
      dict incr class_buffers $kind
      break
    }
  }
}

proc timing_pin {name} {
  if {[string match port:* $name]} {
    return [get_ports [string range $name 5 end]]
  }
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    error "no timing pin for $name"
  }
  return $pins
}

proc hold_slack {pin} {
  set slack [get_property $pin slack_min]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return ""
  }
  return $slack
}

# The buffers in series right before an endpoint, and their delay with the wires between them.
proc chain_delay {name} {
  if {[string match port:* $name]} {
    set net [[$::block findBTerm [string range $name 5 end]] getNet]
  } else {
    set split [string last / $name]
    set inst [$::block findInst [string range $name 0 [expr {$split - 1}]]]
    set net [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
  }
  set last ""
  set first ""
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![dict exists $::is_hold [[$driver getInst] getName]]} {
      break
    }
    if {$last eq ""} {
      set last $driver
    }
    set first [input_iterm [$driver getInst]]
    set net [$first getNet]
  }
  if {$last eq ""} {
    return ""
  }
  set out [timing_pin [pin_name $last]]
  set in [timing_pin [pin_name $first]]
  set delay 0.0
  foreach edge {rise fall} {
    set delay [expr {max($delay, [get_property $out arrival_min_$edge] - [get_property $in arrival_min_$edge])}]
  }
  return $delay
}

# every endpoint of each class, served or not
set class_pins [dict create]
foreach kind $classes {
  dict set class_pins $kind {}
}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getSigType] eq "SIGNAL" && [[$iterm getMTerm] getName] ni {rclk wclk}} {
        set name [pin_name $iterm]
        dict lappend class_pins [endpoint_class $name] [timing_pin $name]
      }
    }
  } elseif {[is_register $inst]} {
    foreach pin {D SI SE ENA} {
      if {[$inst findITerm $pin] ne "NULL"} {
        set name [$inst getName]/$pin
        dict lappend class_pins [endpoint_class $name] [timing_pin $name]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT"} {
    dict lappend class_pins rest [get_ports [$bterm getName]]
  }
}
foreach kind {regfile_write scan} {
  if {[llength [dict get $class_pins $kind]] == 0} {
    error "no endpoints of class $kind"
  }
}

set report [open $::env(HOLD_OUT) w]
puts $report "database $::env(HOLD_DATABASE)"
puts $report "parasitics $parasitics"
puts $report "corner $corner mode $::SIGNOFF_MODE"
puts $report "clk period [get_property [get_clocks clk] period] ps"

# classes
puts $report "\n== classes (ps)"
puts $report [format "%-16s %8s %9s %9s %11s %11s %11s %8s" class buffers endpoints all worst worst_all unbuffered untimed]
foreach kind $classes {
  set served [expr {[dict exists $class_endpoints $kind] ? [dict keys [dict get $class_endpoints $kind]] : {}}]
  set worst ""
  set unbuffered ""
  set untimed 0
  foreach endpoint $served {
    set slack [hold_slack [timing_pin $endpoint]]
    if {$slack eq ""} {
      incr untimed
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    set delay [chain_delay $endpoint]
    if {$delay ne "" && ($unbuffered eq "" || $slack - $delay < $unbuffered)} {
      set unbuffered [expr {$slack - $delay}]
    }
  }
  set all 0
  set worst_all ""
  foreach pin [dict get $class_pins $kind] {
    incr all
    set slack [hold_slack $pin]
    if {$slack ne "" && ($worst_all eq "" || $slack < $worst_all)} {
      set worst_all $slack
    }
  }
  set count [expr {[dict exists $class_buffers $kind] ? [dict get $class_buffers $kind] : 0}]
  puts $report [format "%-16s %8d %9d %9d %11s %11s %11s %8d" $kind $count [llength $served] $all \
    [expr {$worst eq "" ? "-" : [format %.1f $worst]}] [expr {$worst_all eq "" ? "-" : [format %.1f $worst_all]}] \
    [expr {$unbuffered eq "" ? "-" : [format %.1f $unbuffered]}] $untimed]
}
puts $report "buffers with endpoints in several classes: $mixed"
puts $report "buffers whose cone was cut at 2000 nets: $cut_cones"

# totals
set hold_area 0.0
set hold_leakage 0.0
foreach inst $hold_buffers {
  set master [$inst getMaster]
  set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight]}]
  set hold_leakage [expr {$hold_leakage + [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 2]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isBlock] && [$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
set micron [expr {double([$block getDbUnitsPerMicron])}]
set hold_area [expr {$hold_area / $micron / $micron}]
set cell_area [expr {$cell_area / $micron / $micron}]

# Power groups come as total, sequential, combinational, clock, macro and pad, four figures each, with
# leakage third.
set power [sta::design_power [sta::cmd_scene]]
set total_leakage [lindex $power 2]
set macro_leakage [lindex $power 18]
set cell_leakage [expr {$total_leakage - $macro_leakage}]

puts $report "\n== totals"
puts $report "hold_buffers [llength $hold_buffers]"
dict for {master count} $masters {
  puts $report "hold_buffer_cell $master $count"
}
puts $report "delay_cells $delay_cells"
puts $report [format "hold_area_um2 %.1f of %.1f standard-cell area (%.1f%%)" $hold_area $cell_area \
  [expr {100.0 * $hold_area / $cell_area}]]
puts $report [format "hold_leakage_uW %.2f of %.2f standard-cell leakage (%.1f%%), %.2f with register files" \
  [expr {$hold_leakage * 1e6}] [expr {$cell_leakage * 1e6}] [expr {100.0 * $hold_leakage / $cell_leakage}] \
  [expr {$total_leakage * 1e6}]]

# register-file write clocks
# The capture clock is the late arrival at wclk and the launch clock the early arrival at the register that
# starts each endpoint's worst hold path.
puts $report "\n== register-file write clocks (ps)"
puts $report [format "%-50s %9s %9s %9s %9s %9s %9s" macro endpoints wclk launch_min launch_mean launch_max difference]
set macro_endpoints [dict create]
if {[dict exists $class_endpoints regfile_write]} {
  foreach endpoint [dict keys [dict get $class_endpoints regfile_write]] {
    dict lappend macro_endpoints [string range $endpoint 0 [expr {[string last / $endpoint] - 1}]] $endpoint
  }
}
set differences {}
foreach macro [lsort -dictionary [dict keys $macro_endpoints]] {
  set capture [get_property [timing_pin $macro/wclk] arrival_max_rise]
  set launches {}
  foreach endpoint [dict get $macro_endpoints $macro] {
    set path [find_timing_paths -path_delay min -to [timing_pin $endpoint]]
    if {[llength $path] == 0} {
      continue
    }
    set start [get_property [lindex $path 0] startpoint]
    set start_inst [$block findInst [get_full_name [get_property $start instance]]]
    if {$start_inst eq "NULL" || [$start_inst findITerm CLK] eq "NULL"} {
      continue
    }
    lappend launches [get_property [timing_pin [$start_inst getName]/CLK] arrival_min_rise]
  }
  if {[llength $launches] == 0} {
    error "no launching register found for the write inputs of $macro"
  }
  set mean [expr {[tcl::mathop::+ {*}$launches] / double([llength $launches])}]
  lappend differences [expr {$capture - $mean}]
  puts $report [format "%-50s %9d %9.1f %9.1f %9.1f %9.1f %9.1f" [string map {\\ {}} $macro] \
    [llength [dict get $macro_endpoints $macro]] $capture [tcl::mathfunc::min {*}$launches] $mean \
    [tcl::mathfunc::max {*}$launches] [expr {$capture - $mean}]]
}
if {[llength $differences] > 0} {
  puts $report [format "mean difference %.1f ps over %d register files" \
    [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}] [llength $differences]]
}

close $report
puts "wrote $::env(HOLD_OUT)"
