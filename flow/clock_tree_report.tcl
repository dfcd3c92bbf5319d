source [file join [file dirname [info script]] settings.tcl]

# one corner in the session, since the arrivals of several loaded corners can mix
set corner $::env(TREE_CORNER)
set corner_libs [dict create ss SLOW_LIBS tt TYPICAL_LIBS ff FAST_LIBS]
if {![dict exists $corner_libs $corner]} {
  error "unknown corner $corner"
}
foreach lib [concat $::env([dict get $corner_libs $corner]) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(TREE_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_wire_values

# parasitics
# A routed database is timed on its own extraction alone, since a placement estimate of routed clock wires
# hides the detours that the router took.
set block [ord::get_db_block]
set routed [expr {[[[$block findBTerm clk] getNet] getWire] ne "NULL"}]
if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""} {
  if {![file exists $::env(TREE_SPEF)]} {
    error "parasitics $::env(TREE_SPEF) are missing"
  }
  read_spef $::env(TREE_SPEF)
  set parasitics "extracted ([file tail $::env(TREE_SPEF)])"
} elseif {$routed} {
  error "$::env(TREE_DATABASE) is routed and needs its SPEF in TREE_SPEF"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set report [open $::env(TREE_OUT) w]
puts $report "database $::env(TREE_DATABASE)"
puts $report "corner $corner"
puts $report "parasitics $parasitics, propagated clocks"
puts $report [format "die %.1f x %.1f um" [expr {[$die dx] / $micron}] [expr {[$die dy] / $micron}]]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] drives no net"
}

proc sta_pin {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    error "no timing pin for $name"
  }
  return $pins
}

# Clock arrival is the mean of the early and late rising arrival, as the tree stage reports it.
proc clock_arrival {iterm} {
  set pin [sta_pin $iterm]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc spread {values} {
  if {[llength $values] == 0} {
    return "none"
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [format "min %.1f mean %.1f max %.1f spread %.1f" $low $mean $high [expr {$high - $low}]]
}

proc net_length {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    return [expr {[$wire getLength] / $::micron}]
  }
  set box [$net getTermBBox]
  return [expr {([$box dx] + [$box dy]) / $::micron}]
}

# sink grid
set columns 6
set rows 4
proc grid_cell {x y} {
  set column [expr {min($::columns - 1, int(($x - [$::die xMin]) * $::columns / double([$::die dx])))}]
  set row [expr {min($::rows - 1, int(($y - [$::die yMin]) * $::rows / double([$::die dy])))}]
  return [list $column $row]
}

foreach clock_name {clk ring_clk} {
  set port [$block findBTerm $clock_name]
  if {$port eq "NULL"} {
    error "no clock port named $clock_name"
  }
  set root [$port getNet]

  # tree walk from the port
  # Each entry is a net, its depth in cells from the port, and the clock gate above it, if any.
  set queue [list [list $root 0 ""]]
  set levels [dict create]
  set leaf_fanouts {}
  set gates [dict create]
  set wire_length 0.0
  set clock_nets 0
  set sinks [dict create ungated {} gated {} regfile {} gate {} other {}]
  set deepest 0
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net depth gate
    incr clock_nets
    set wire_length [expr {$wire_length + [net_length $net]}]
    set net_sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set level [expr {$depth + 1}]
      if {[$inst isBlock]} {
        dict lappend sinks regfile [list $iterm $level $gate]
        incr net_sinks
      } elseif {[regexp {^ICG} $master]} {
        dict lappend sinks gate [list $iterm $level $gate]
        dict update levels $level counts {dict incr counts gates}
        lassign [$iterm getAvgXY] found x y
        dict set gates [$inst getName] [dict create master $master x $x y $y level $level \
          fanout 0 flops 0 buffers 0 box {} sum_x 0.0 sum_y 0.0 arrival [clock_arrival $iterm]]
        lappend queue [list [output_net $inst] $level [$inst getName]]
        incr net_sinks
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set kind [expr {[regexp {INV} $master] ? "inverters" : "buffers"}]
        dict update levels $level counts {dict incr counts $kind}
        if {$gate ne ""} {
          dict update gates $gate record {dict incr record buffers}
        }
        lappend queue [list [output_net $inst] $level $gate]
      } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        dict lappend sinks [expr {$gate eq "" ? "ungated" : "gated"}] [list $iterm $level $gate]
        if {$gate ne ""} {
          dict update gates $gate record {dict incr record flops}
        }
        incr net_sinks
      } else {
        dict lappend sinks other [list $iterm $level $gate]
        incr net_sinks
      }
      set deepest [expr {max($deepest, $level)}]
    }
    if {$net_sinks > 0} {
      lappend leaf_fanouts $net_sinks
    }
  }
  if {[llength [dict get $sinks ungated]] + [llength [dict get $sinks gated]] == 0} {
    error "$clock_name reaches no register"
  }
  if {[llength [dict get $sinks other]] > 0} {
    set names [lmap sink [lrange [dict get $sinks other] 0 4] {get_full_name [sta_pin [lindex $sink 0]]}]
    error "$clock_name reaches pins that are neither tree cells nor sinks: $names"
  }

  # clock gates' direct fanout, counted on their own output net
  dict for {name gate} $gates {
    set output [output_net [$block findInst $name]]
    dict set gates $name fanout [expr {[llength [$output getITerms]] - 1}]
  }

  # latency and grid
  set arrivals [dict create]
  set grid [dict create]
  foreach kind {ungated gated regfile gate} {
    dict set arrivals $kind {}
    foreach sink [dict get $sinks $kind] {
      lassign $sink iterm level gate
      set arrival [clock_arrival $iterm]
      dict lappend arrivals $kind $arrival
      lassign [$iterm getAvgXY] found x y
      if {$kind ne "gate"} {
        dict incr grid [grid_cell $x $y]
      }
      if {$gate ne "" && $kind eq "gated"} {
        set box [dict get $gates $gate box]
        if {$box eq ""} {
          set box [list $x $y $x $y]
        }
        lassign $box x1 y1 x2 y2
        dict set gates $gate box [list [expr {min($x1, $x)}] [expr {min($y1, $y)}] \
          [expr {max($x2, $x)}] [expr {max($y2, $y)}]]
        dict lappend gates $gate arrivals $arrival
        dict update gates $gate record {
          dict set record sum_x [expr {[dict get $record sum_x] + $x}]
          dict set record sum_y [expr {[dict get $record sum_y] + $y}]
        }
      }
    }
  }
  set register_arrivals [concat [dict get $arrivals ungated] [dict get $arrivals gated]]
  set all_arrivals [concat $register_arrivals [dict get $arrivals regfile]]

  set tree_buffers 0
  set tree_inverters 0
  dict for {level counts} $levels {
    foreach kind {buffers inverters gates} {
      if {![dict exists $counts $kind]} {
        dict set levels $level $kind 0
      }
    }
    incr tree_buffers [dict get $levels $level buffers]
    incr tree_inverters [dict get $levels $level inverters]
  }
  set leaf_mean [expr {[tcl::mathop::+ {*}$leaf_fanouts] / double([llength $leaf_fanouts])}]
  set sink_depths [lmap sink [concat [dict get $sinks ungated] [dict get $sinks gated] [dict get $sinks regfile]] {
    lindex $sink 1
  }]
  set depth_mean [expr {[tcl::mathop::+ {*}$sink_depths] / double([llength $sink_depths])}]

  # summary
  puts $report "\n== $clock_name summary"
  set summary [list \
    levels $deepest \
    sink_level_mean [format %.2f $depth_mean] \
    buffers $tree_buffers \
    inverters $tree_inverters \
    clock_gates [dict size $gates] \
    clock_nets $clock_nets \
    leaf_nets [llength $leaf_fanouts] \
    leaf_fanout_min [tcl::mathfunc::min {*}$leaf_fanouts] \
    leaf_fanout_mean [format %.1f $leaf_mean] \
    leaf_fanout_max [tcl::mathfunc::max {*}$leaf_fanouts] \
    sinks_ungated_flops [llength [dict get $sinks ungated]] \
    sinks_gated_flops [llength [dict get $sinks gated]] \
    sinks_regfile_pins [llength [dict get $sinks regfile]] \
    sinks_clock_gates [llength [dict get $sinks gate]] \
    wire_um [format %.0f $wire_length]]
  foreach {key value} $summary {
    puts $report [format "%s.%s %s" $clock_name $key $value]
  }
  foreach {kind values} [list registers $register_arrivals ungated [dict get $arrivals ungated] \
      gated [dict get $arrivals gated] regfile [dict get $arrivals regfile] gate [dict get $arrivals gate] \
      all $all_arrivals] {
    if {[llength $values] == 0} {
      continue
    }
    lassign [spread $values] - low - mean - high - width
    foreach {key value} [list min $low mean $mean max $high spread $width] {
      puts $report [format "%s.latency_%s_%s %s" $clock_name $kind $key $value]
    }
  }
  puts $report "$clock_name.wire_source [expr {$routed ? {routed} : {half perimeter}}]"

  # levels
  puts $report "\n== $clock_name levels"
  puts $report [format "%-6s %8s %10s %6s %6s %8s" level buffers inverters gates flops regfile]
  set sink_levels [dict create]
  foreach kind {ungated gated regfile} {
    foreach sink [dict get $sinks $kind] {
      dict update sink_levels [lindex $sink 1] counts {
        dict incr counts [expr {$kind eq "regfile" ? "regfile" : "flops"}]
      }
    }
  }
  for {set level 1} {$level <= $deepest} {incr level} {
    set counts [expr {[dict exists $levels $level] ? [dict get $levels $level] : {buffers 0 inverters 0 gates 0}}]
    set placed [expr {[dict exists $sink_levels $level] ? [dict get $sink_levels $level] : {}}]
    puts $report [format "%-6d %8d %10d %6d %6d %8d" $level [dict get $counts buffers] [dict get $counts inverters] \
      [dict get $counts gates] [expr {[dict exists $placed flops] ? [dict get $placed flops] : 0}] \
      [expr {[dict exists $placed regfile] ? [dict get $placed regfile] : 0}]]
  }

  # leaf fanout histogram
  puts $report "\n== $clock_name leaf fanout"
  set histogram [dict create]
  foreach fanout $leaf_fanouts {
    dict incr histogram [expr {($fanout / 8) * 8}]
  }
  foreach bin [lsort -integer [dict keys $histogram]] {
    puts $report [format "%3d-%-3d %5d" $bin [expr {$bin + 7}] [dict get $histogram $bin]]
  }

  # latency by kind
  puts $report "\n== $clock_name latency (ps)"
  foreach kind {ungated gated regfile gate} {
    puts $report [format "%-8s %5d sinks  %s" $kind [llength [dict get $arrivals $kind]] [spread [dict get $arrivals $kind]]]
  }

  # clock gates
  # The offset is the distance from the gate to the centre of its registers, along the axes.
  puts $report "\n== $clock_name clock gates (um, ps)"
  puts $report [format "%-48s %-10s %5s %6s %5s %7s %6s %6s %7s %7s %7s %7s %7s" gate cell level fanout flops \
    buffers x y box offset gate_clk reg_clk below]
  foreach name [lsort -dictionary [dict keys $gates]] {
    set gate [dict get $gates $name]
    set box [dict get $gate box]
    set size "-"
    set offset "-"
    set register_arrival "-"
    set below "-"
    if {$box ne ""} {
      lassign $box x1 y1 x2 y2
      set size [format "%.0fx%.0f" [expr {($x2 - $x1) / $micron}] [expr {($y2 - $y1) / $micron}]]
      set flops [dict get $gate flops]
      set offset [format %.1f [expr {(abs([dict get $gate sum_x] / $flops - [dict get $gate x]) + \
        abs([dict get $gate sum_y] / $flops - [dict get $gate y])) / $micron}]]
      set register_arrival [lindex [spread [dict get $gate arrivals]] 3]
      set below [format %.1f [expr {$register_arrival - [dict get $gate arrival]}]]
    }
    puts $report [format "%-48s %-10s %5d %6d %5d %7d %6.1f %6.1f %7s %7s %7.1f %7s %7s" [string map {\\ {}} $name] \
      [regsub {_ASAP7.*} [dict get $gate master] ""] [dict get $gate level] [dict get $gate fanout] \
      [dict get $gate flops] [dict get $gate buffers] [expr {[dict get $gate x] / $micron}] \
      [expr {[dict get $gate y] / $micron}] $size $offset [dict get $gate arrival] $register_arrival $below]
  }

  # sink grid, north row first
  puts $report "\n== $clock_name sink grid ($columns x $rows, flops and register-file pins)"
  for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line ""
    for {set column 0} {$column < $columns} {incr column} {
      set count [expr {[dict exists $grid [list $column $row]] ? [dict get $grid [list $column $row]] : 0}]
      append line [format "%7d" $count]
    }
    puts $report $line
  }
}

# registers at the ports: each input straight into a register's data pin, each output straight from a
# register, through buffers and inverters alone, since the port budgets count from their mean arrival
proc port_input_registers {net depth} {
  set found {}
  if {$net eq "NULL" || $depth > 8} {
    return $found
  }
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      lappend found {*}[port_input_registers [output_net $inst] [expr {$depth + 1}]]
    } elseif {[regexp {^(SDF|DFF)} $master] && [[$load getMTerm] getName] eq "D"} {
      lappend found [$inst findITerm CLK]
    }
  }
  return $found
}

proc port_output_register {net depth} {
  if {$net eq "NULL" || $depth > 8} {
    return {}
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      return [port_output_register [[$inst findITerm A] getNet] [expr {$depth + 1}]]
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      return [list [$inst findITerm CLK]]
    }
  }
  return {}
}

puts $report "\n== port registers (ps)"
foreach clock_name {clk ring_clk} {
  set clocks [dict create]
  set ports 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in {clk ring_clk} || [string match scan_* $name] || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {($clock_name eq "ring_clk") != [string match ring_* $name]} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set registers [port_input_registers [$bterm getNet] 0]
    } else {
      set registers [port_output_register [$bterm getNet] 0]
    }
    if {[llength $registers] > 0} {
      incr ports
    }
    foreach iterm $registers {
      dict set clocks [[$iterm getInst] getName] [clock_arrival $iterm]
    }
  }
  set values [dict values $clocks]
  if {[llength $values] == 0} {
    error "no register at the ports of $clock_name"
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  set farthest [tcl::mathfunc::max {*}[lmap value $values {expr {abs($value - $mean)}}]]
  puts $report [format "%s: %d ports, %d registers, %s, farthest from the mean %.1f" $clock_name $ports \
    [llength $values] [spread $values] $farthest]
}

# register files: both clock pins, and the registers that launch the write inputs
# Repair puts hold buffers on the write inputs, so the walk back to the registers passes them as well as
# buffers and inverters.
proc write_launchers {inst} {
  set launchers [dict create]
  foreach iterm [$inst getITerms] {
    if {![regexp {^(wdata_in|wmask_in|waddr_in|wen_in)} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set net [[$cell findITerm A] getNet]
        continue
      }
      if {[regexp {^(SDF|DFF)} $master]} {
        dict set launchers [$cell getName] [$cell findITerm CLK]
      }
      break
    }
  }
  return [dict values $launchers]
}

proc pin_clock {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "$name is on no net"
  }
  set clocks [get_property [sta_pin $iterm] clocks]
  if {[llength $clocks] != 1} {
    error "$name is reached by [llength $clocks] clocks"
  }
  return [get_full_name $clocks]
}

set regfile_masters {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46}
set columns {rclk wclk skew regs reg_mean reg_min reg_max to_wclk farthest}
set row_format "%-52s %-18s %8s %8s %7s %5s %8s %8s %8s %8s %8s %s"
puts $report "\n== register-file clock pins (ps)"
puts $report "skew is wclk less rclk, to_wclk the write registers' mean less wclk, farthest the register farthest from wclk"
puts $report [format $row_format instance master {*}$columns problem]
set regfiles [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $regfile_masters} {
    dict set regfiles [string map {\\ {}} [$inst getName]] $inst
  }
}
foreach name [lsort -dictionary [dict keys $regfiles]] {
  set inst [dict get $regfiles $name]
  set figures [dict create]
  foreach column $columns {
    dict set figures $column -
  }
  set problem ""
  if {[catch {
    set clocks [lmap pin {rclk wclk} {pin_clock $inst $pin}]
    if {[lindex $clocks 0] ne [lindex $clocks 1]} {
      error "rclk is on clock [lindex $clocks 0] and wclk on [lindex $clocks 1]"
    }
    set rclk [clock_arrival [$inst findITerm rclk]]
    set wclk [clock_arrival [$inst findITerm wclk]]
    dict set figures rclk [format %.1f $rclk]
    dict set figures wclk [format %.1f $wclk]
    dict set figures skew [format %.1f [expr {$wclk - $rclk}]]

    set registers [write_launchers $inst]
    if {[llength $registers] == 0} {
      error "no register drives its write inputs through buffers and inverters"
    }
    set values [lmap iterm $registers {clock_arrival $iterm}]
    lassign [spread $values] - low - mean - high
    set farthest 0.0
    foreach value $values {
      if {abs($value - $wclk) >= abs($farthest)} {
        set farthest [expr {$value - $wclk}]
      }
    }
    dict set figures regs [llength $values]
    dict set figures reg_mean $mean
    dict set figures reg_min $low
    dict set figures reg_max $high
    dict set figures to_wclk [format %.1f [expr {$mean - $wclk}]]
    dict set figures farthest [format %.1f $farthest]
  } message]} {
    set problem $message
  }
  puts $report [string trimright [format $row_format $name [[$inst getMaster] getName] {*}[dict values $figures] $problem]]
}
close $report
puts "wrote $::env(TREE_OUT)"
