source [file join [file dirname [info script]] settings.tcl]
set out $::env(LAYOUT_OUT)
file mkdir $out

read_corner_libraries
read_db $::env(LAYOUT_PLACED)
read_sdc $::env(LAYOUT_SDC)
set_wire_values
set_dont_use $dont_use_cells
set_wire_rc -clock -layer $clock_wire_layer

# a buffer on every port that switches, which placement leaves out
buffer_ports
detailed_placement

# sinks of the core clock
set block [ord::get_db_block]
set core_clock [[$block findBTerm clk] getNet]
set macro_clock_pins {}
set register_clock_pins {}
foreach iterm [$core_clock getITerms] {
  set inst [$iterm getInst]
  if {[$inst isBlock]} {
    lappend macro_clock_pins $iterm
  } elseif {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    lappend register_clock_pins $iterm
  }
}
puts "core clock: [llength $register_clock_pins] ungated registers, [llength $macro_clock_pins] register-file clock pins"

# The tree builder puts the register files on a tree of their own, which clocks them ahead of the
# registers and eats the setup of their read enable and address. They are taken off the clock for the build
# and hung on the register tree after it.
foreach iterm $macro_clock_pins {
  $iterm disconnect
}

# trees
clock_tree_synthesis {*}[run_hook clock_tree_options $clock_max_skew] -apply_ndr none

# Each register file gets a buffer of its own beside its clock pins, since its two pins load a leaf with
# 50 fF. The buffer hangs on the net that feeds the nearest register leaf, with at most two register files
# on one such net, and the tree is then evened out with the register files in it.
proc input_net {inst} {
  foreach input [$inst getITerms] {
    if {[$input isInputSignal]} {
      return [$input getNet]
    }
  }
  return NULL
}

set feeds [dict create]
foreach iterm $register_clock_pins {
  set feed [input_net [[[$iterm getNet] getFirstOutput] getInst]]
  dict set feeds [$feed getName] $feed
}
set micron [$block getDbUnitsPerMicron]
set feed_loads [dict create]
foreach inst [$block getInsts] {
  if {![$inst isBlock] || [$inst findITerm rclk] eq "NULL"} {
    continue
  }
  lassign [[$inst findITerm rclk] getAvgXY] found x y
  set nearest ""
  dict for {name net} $feeds {
    if {[dict exists $feed_loads $name] && [dict get $feed_loads $name] >= $regfiles_per_feed} {
      continue
    }
    foreach other [$net getITerms] {
      lassign [$other getAvgXY] found other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $net
        set nearest_distance $distance
      }
    }
  }
  dict incr feed_loads [$nearest getName]
  foreach name {rclk wclk} {
    [$inst findITerm $name] connect $nearest
  }
  insert_buffer -buffer_cell $regfile_clock_buffer \
    -load_pins [lmap name {rclk wclk} {get_pins [$inst getName]/$name}] \
    -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
    -buffer_name clkbuf_regfile -net_name clknet_regfile
  puts [format "register file %s: clock buffer on %s, %.1f um from it" [$inst getName] [$nearest getName] \
    [expr {double($nearest_distance) / $micron}]]
}
detailed_placement
estimate_parasitics -placement
run_hook clock_tree_built $clock_max_skew
detailed_placement
estimate_parasitics -placement

# clock arrival at the register files against the registers, at the slow corner
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}
set arrivals [lmap iterm $register_clock_pins {
  clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}]
puts [format "ungated registers: clock %.1f to %.1f ps, mean %.1f ps" [tcl::mathfunc::min {*}$arrivals] \
  [tcl::mathfunc::max {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    puts [format "register file %s: clock %.1f ps" [$inst getName] [clock_arrival [get_pins [$inst getName]/rclk]]]
  }
}

# the tree as built, before repair
foreach scene {slow fast} {
  report_clock_latency -scenes $scene
  report_clock_skew -scenes $scene
}
report_clock_skew -hold -scenes fast

# scan enable tree
proc buffer_tree {net depth} {
  set deepest $depth
  set widest [llength [$net getITerms]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lassign [buffer_tree [[$inst findITerm Y] getNet] [expr {$depth + 1}]] below wide
      set deepest [expr {max($deepest, $below)}]
      set widest [expr {max($widest, $wide)}]
    }
  }
  return [list $deepest $widest]
}
lassign [buffer_tree [[$block findBTerm scan_en] getNet] 0] depth fanout
puts "scan enable: buffer tree $depth levels deep, largest fanout [expr {$fanout - 1}]"

# port budgets from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
estimate_parasitics -placement
puts "before repair:"
report_corner_slack

# Repair at both corners, then legalize. Hold buffers can land on the wide nets of the register files' write
# masks, so the slew is repaired again after them and hold once more after that.
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
repair_design
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect
check_supply_pins

# reports at both corners
estimate_parasitics -placement
puts "after repair:"
report_corner_slack
report_design_area
foreach scene {slow fast} {
  report_clock_latency -scenes $scene
}
report_check_types -violators -max_slew -max_capacitance -max_fanout > $out/limits.txt
report_checks -path_delay max -scenes slow -group_path_count 5 > $out/paths_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 5 > $out/paths_hold.txt

write_db $out/$design.odb
write_def $out/$design.def
