source [file join [file dirname [info script]] settings.tcl]

# one corner in the session, fast unless asked
set corner [expr {[info exists ::env(CAUSE_CORNER)] ? $::env(CAUSE_CORNER) : "fast"}]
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
read_db $::env(CAUSE_DATABASE)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_wire_values

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# hold buffers
# Repair names every hold buffer holdN, and no other step uses that prefix.
set is_hold [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    dict set is_hold [$inst getName] 1
  }
}
if {[dict size $is_hold] == 0} {
  error "no hold buffers (holdN) in $::env(CAUSE_DATABASE)"
}

# With CAUSE_WITHOUT_HOLD set, every hold buffer is taken out, and the design is timed on estimates,
# since the extraction no longer fits the joined nets.
set without_hold [expr {[info exists ::env(CAUSE_WITHOUT_HOLD)] && $::env(CAUSE_WITHOUT_HOLD) ne ""}]
set spef [expr {[info exists ::env(CAUSE_SPEF)] ? $::env(CAUSE_SPEF) : ""}]
set global_route [expr {[info exists ::env(CAUSE_GLOBAL_ROUTE)] && $::env(CAUSE_GLOBAL_ROUTE) ne ""}]
set routed [expr {[[[$block findBTerm clk] getNet] getWire] ne "NULL"}]
if {$without_hold} {
  remove_buffers [lmap name [dict keys $is_hold] {get_cells $name}]
  foreach name [dict keys $is_hold] {
    if {[$block findInst $name] ne "NULL"} {
      error "hold buffer $name is still in the design"
    }
  }
  set taken_out ", [dict size $is_hold] hold buffers taken out"
  set is_hold [dict create]
} else {
  set taken_out ""
}

# parasitics
if {$spef ne "" && !$without_hold} {
  if {![file exists $spef]} {
    error "parasitics $spef are missing"
  }
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} elseif {$routed && !$without_hold} {
  error "$::env(CAUSE_DATABASE) is routed and needs its SPEF in CAUSE_SPEF"
} elseif {$global_route} {
  if {$routed} {
    error "$::env(CAUSE_DATABASE) is routed already, so its first global route cannot be taken again"
  }
  set_routing_layers -signal $route_signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $route_signal_layers $route_layer_adjustment
  global_route
  estimate_parasitics -global_routing
  set parasitics "estimated from the first global route$taken_out"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement$taken_out"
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

proc number {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "no $property at [get_full_name $pin]"
  }
  return $value
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no input"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [expr {$x / $::micron}] [expr {$y / $::micron}]]
}

proc distance {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc net_length {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    return [expr {[$wire getLength] / $::micron}]
  }
  set box [$net getTermBBox]
  return [expr {([$box dx] + [$box dy]) / $::micron}]
}

proc mean {values} {
  if {[llength $values] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc figure {value {digits 1}} {
  return [expr {$value eq "" ? "-" : [format %.${digits}f $value]}]
}

# register files served by each hold buffer, through other hold buffers, as the channel table counts them
set write_pin_pattern {^(wen_in|waddr_in|wdata_in|wmask_in)}
proc served_macros {inst seen} {
  set macros {}
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[dict exists $::is_hold [$load getName]] && [$load getName] ni $seen} {
      lappend seen [$load getName]
      set macros [concat $macros [served_macros $load $seen]]
    } elseif {[$load isBlock] && [regexp $::write_pin_pattern [[$iterm getMTerm] getName]]} {
      lappend macros [$load getName]
    }
  }
  return [lsort -unique $macros]
}
set macro_share [dict create]
set macro_buffers [dict create]
dict for {name -} $is_hold {
  set inst [$block findInst $name]
  set served [served_macros $inst [list $name]]
  foreach macro $served {
    dict set macro_share $macro [expr {([dict exists $macro_share $macro] ? [dict get $macro_share $macro] : 0.0) \
      + 1.0 / [llength $served]}]
    dict lappend macro_buffers $macro $inst
  }
}

# The buffers in series right before a pin, counted and timed from the first one's input to the last one's
# output, with the wires between them.
proc chain {iterm} {
  set net [$iterm getNet]
  set last ""
  set first ""
  set count 0
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![dict exists $::is_hold [[$driver getInst] getName]]} {
      break
    }
    incr count
    if {$last eq ""} {
      set last $driver
    }
    set first [input_iterm [$driver getInst]]
    set net [$first getNet]
  }
  if {$count == 0} {
    return [list 0 0.0]
  }
  set out [timing_pin [pin_name $last]]
  set in [timing_pin [pin_name $first]]
  set delay 0.0
  foreach edge {rise fall} {
    set delay [expr {max($delay, [number $out arrival_min_$edge] - [number $in arrival_min_$edge])}]
  }
  return [list $count $delay]
}

# the clock net that feeds a register, one cell up from its clock pin, and the cell that drives it
proc clock_feed {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [list $net "" ""]
  }
  set cell [$driver getInst]
  set input [$cell findITerm A]
  if {$input eq "NULL"} {
    set input [$cell findITerm CLK]
  }
  return [list $net $cell [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]]
}

set report [open $::env(CAUSE_OUT) w]
puts $report "database $::env(CAUSE_DATABASE)"
puts $report "parasitics $parasitics"
puts $report "corner $corner mode func"
puts $report "hold buffers [expr {$without_hold ? 0 : [dict size $is_hold]}]"

# each register file's write inputs
# Launch is the early clock at the start of each pin's worst hold path and capture the late clock at wclk.
# The slack without buffers is the slack less the delay of the buffers in series before the pin, and a pin
# under the margin is one that repair would pad.
puts $report "\n== register-file write inputs (ps, um)"
puts $report [format "%-46s %6s %6s %7s %7s %6s %8s %8s %8s %8s %8s %8s %8s %8s %8s %7s" macro pin_x pins untimed \
  buffered buffers wclk launch gap data worst unbuf_min unbuf_mean under_margin distance starts]
set pin_rows {}
set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
foreach macro $macros {
  set inst [$block findInst $macro]
  set wclk [timing_pin $macro/wclk]
  set capture [number $wclk arrival_max_rise]
  set pins 0
  set untimed 0
  set buffered 0
  set slacks {}
  set unbuffered {}
  set launches {}
  set data_delays {}
  set distances {}
  set starts [dict create]
  set macro_x ""
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![regexp $write_pin_pattern $name] || [$iterm getNet] eq "NULL"} {
      continue
    }
    incr pins
    set here [location $iterm]
    set macro_x [lindex $here 0]
    set pin [timing_pin [pin_name $iterm]]
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      incr untimed
      continue
    }
    lassign [chain $iterm] count delay
    if {$count > 0} {
      incr buffered
    }
    set path [lindex [find_timing_paths -path_delay min -to $pin] 0]
    if {$path eq ""} {
      error "no hold path to [pin_name $iterm]"
    }
    set start [get_property $path startpoint]
    set start_inst [$block findInst [get_full_name [get_property $start instance]]]
    if {$start_inst eq "NULL" || [$start_inst findITerm CLK] eq "NULL"} {
      error "the hold path to [pin_name $iterm] starts at no register"
    }
    dict set starts [$start_inst getName] 1
    set launch [number [timing_pin [$start_inst getName]/CLK] arrival_min_rise]
    set far [distance $here [location [$start_inst findITerm CLK]]]
    lappend slacks $slack
    lappend unbuffered [expr {$slack - $delay}]
    lappend launches $launch
    set arrival [expr {min([number $pin arrival_min_rise], [number $pin arrival_min_fall])}]
    lappend data_delays [expr {$arrival - $launch - $delay}]
    lappend distances $far
    lassign [clock_feed $start_inst CLK] leaf_net
    lappend pin_rows [list $macro $name $count $slack $delay [expr {$slack - $delay}] $launch $capture \
      [$start_inst getName] $far [expr {$arrival - $launch - $delay}] [expr {$arrival - $slack - $capture}] \
      [$leaf_net getName]]
  }
  if {$pins == $untimed} {
    continue
  }
  set share [expr {[dict exists $macro_share $macro] ? [dict get $macro_share $macro] : 0.0}]
  set under_margin 0
  foreach value $unbuffered {
    incr under_margin [expr {$value < $::hold_margin}]
  }
  puts $report [format "%-46s %6.1f %6d %7d %7d %6.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8d %8.1f %7d" \
    [string map {\\ {}} $macro] $macro_x $pins $untimed $buffered $share $capture [mean $launches] \
    [expr {$capture - [mean $launches]}] [mean $data_delays] [tcl::mathfunc::min {*}$slacks] \
    [tcl::mathfunc::min {*}$unbuffered] [mean $unbuffered] $under_margin [mean $distances] [dict size $starts]]
}

# register-file clocks against their write registers
puts $report "\n== register-file clocks (ps, um)"
puts $report [format "%-46s %-22s %8s %8s %8s %8s %8s %8s %8s" macro feed feed_in buffer_in wclk_late \
  feed_to_buffer feed_wire leaves leaf_late]
foreach macro $macros {
  set inst [$block findInst $macro]
  lassign [clock_feed $inst wclk] - buffer feed
  if {$buffer eq "" || $feed eq "NULL"} {
    error "$macro has no clock buffer"
  }
  set feed_driver [$feed getFirstOutput]
  set feed_in ""
  if {$feed_driver ne "NULL"} {
    set feed_in [number [timing_pin [pin_name $feed_driver]] arrival_max_rise]
  }
  # the driver of wclk is a buffer, or a clock gate in the low-power revision
  set input [expr {[$buffer findITerm A] ne "NULL" ? "A" : "CLK"}]
  set buffer_in [number [timing_pin [$buffer getName]/$input] arrival_max_rise]
  set span [expr {$feed_driver eq "NULL" ? "" : [distance [location $feed_driver] [location [$buffer findITerm $input]]]}]

  # leaves of the registers that start the hold paths to this register file
  set leaves [dict create]
  set leaf_arrivals {}
  foreach row $pin_rows {
    if {[lindex $row 0] ne $macro} {
      continue
    }
    set register [$block findInst [lindex $row 8]]
    lassign [clock_feed $register CLK] leaf_net
    dict set leaves [$leaf_net getName] 1
    lappend leaf_arrivals [number [timing_pin [$register getName]/CLK] arrival_max_rise]
  }
  puts $report [format "%-46s %-22s %8s %8.1f %8.1f %8s %8.1f %8d %8s" [string map {\\ {}} $macro] [$feed getName] \
    [figure $feed_in] $buffer_in [number [timing_pin $macro/wclk] arrival_max_rise] [figure $span] \
    [net_length $feed] [dict size $leaves] [figure [mean $leaf_arrivals]]]
}

# hold buffers of each register file by place
puts $report "\n== hold buffers at the write inputs by place (um)"
puts $report [format "%-46s %7s %8s %8s %8s %8s" macro buffers x_min x_mean x_max y_mean]
foreach macro $macros {
  if {![dict exists $macro_buffers $macro]} {
    continue
  }
  set xs {}
  set ys {}
  foreach inst [dict get $macro_buffers $macro] {
    lassign [$inst getLocation] x y
    lappend xs [expr {$x / $micron}]
    lappend ys [expr {$y / $micron}]
  }
  puts $report [format "%-46s %7d %8.1f %8.1f %8.1f %8.1f" [string map {\\ {}} $macro] [llength $xs] \
    [tcl::mathfunc::min {*}$xs] [mean $xs] [tcl::mathfunc::max {*}$xs] [mean $ys]]
}

# pins of the register files that CAUSE_MACROS names
# The required column is the required time less the capture clock, which is the register file's hold time
# and the uncertainty less the credit for the common clock path.
if {[info exists ::env(CAUSE_MACROS)]} {
  puts $report "\n== write inputs (ps, um)"
  puts $report [format "%-46s %-14s %7s %8s %8s %8s %8s %8s %8s %8s %8s %-22s %s" macro pin buffers slack chain \
    unbuf launch capture data required distance leaf start]
  foreach row $pin_rows {
    lassign $row macro name count slack delay unbuf launch capture start far data required leaf
    if {[string map {\\ {}} $macro] ni $::env(CAUSE_MACROS)} {
      continue
    }
    puts $report [format "%-46s %-14s %7d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %-22s %s" \
      [string map {\\ {}} $macro] $name $count $slack $delay $unbuf $launch $capture $data $required $far $leaf \
      [string map {\\ {}} $start]]
  }

  # the same by kind of pin and by the clock leaf of the launching register
  puts $report "\n== write inputs by kind and launching leaf (ps, um)"
  puts $report [format "%-46s %-9s %-22s %5s %8s %8s %8s %8s %8s %7s %7s" macro kind leaf pins launch data required \
    unbuf distance under buffers]
  foreach macro $::env(CAUSE_MACROS) {
    set groups [dict create]
    foreach row $pin_rows {
      lassign $row name pin count slack delay unbuf launch capture start far data required leaf
      if {[string map {\\ {}} $name] ne $macro} {
        continue
      }
      regexp {^[a-z_]+} $pin kind
      dict lappend groups [list $kind $leaf] [list $launch $data $required $unbuf $far $count]
    }
    foreach key [lsort [dict keys $groups]] {
      set rows [dict get $groups $key]
      set columns {}
      foreach index {0 1 2 3 4} {
        lappend columns [mean [lmap row $rows {lindex $row $index}]]
      }
      set under 0
      set buffers 0
      foreach row $rows {
        incr under [expr {[lindex $row 3] < $::hold_margin}]
        incr buffers [lindex $row 5]
      }
      puts $report [format "%-46s %-9s %-22s %5d %8.1f %8.1f %8.1f %8.1f %8.1f %7d %7d" $macro {*}$key [llength $rows] \
        {*}$columns $under $buffers]
    }
  }

  foreach macro $::env(CAUSE_MACROS) {
    set worst ""
    foreach row $pin_rows {
      if {[string map {\\ {}} [lindex $row 0]] eq $macro && ($worst eq "" || [lindex $row 5] < [lindex $worst 5])} {
        set worst $row
      }
    }
    if {$worst eq ""} {
      error "no write input of $macro"
    }
    puts $report "\n== write input of $macro with the least slack without its buffers"
    with_output_to_variable text [list report_checks -path_delay min -format full_clock_expanded \
      -fields {cap slew fanout} -digits 1 -to [timing_pin [lindex $worst 0]/[lindex $worst 1]]]
    puts $report $text
  }
}

close $report
puts "wrote $::env(CAUSE_OUT)"
