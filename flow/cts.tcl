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

# Register-file clock pins behind a clock gate of their own: the gate whose output drives nothing but that
# pin. The low-power revision has them, the other revisions none.
set regfile_gates [dict create]
foreach inst [$block getInsts] {
  if {![$inst isBlock] || [$inst findITerm rclk] eq "NULL"} {
    continue
  }
  foreach name {rclk wclk} {
    set net [[$inst findITerm $name] getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]] && [llength [$net getITerms]] == 2} {
      dict set regfile_gates [$inst getName] $name [$driver getInst]
    }
  }
}
puts "core clock: [dict size $regfile_gates] register files with gated clock pins"

# The tree builder puts the register files on a tree of their own, which clocks them ahead of the
# registers and eats the setup of their read enable and address. They are taken off the clock for the build
# and hung on the register tree after it, and so are their own clock gates.
foreach iterm $macro_clock_pins {
  $iterm disconnect
}
dict for {name pins} $regfile_gates {
  dict for {pin gate} $pins {
    [$gate findITerm CLK] disconnect
  }
}

# trees
clock_tree_synthesis {*}[run_hook clock_tree_options $clock_max_skew] -apply_ndr none

# registers that launch a register file's write inputs, through buffers and inverters
proc write_launchers {inst} {
  set launchers {}
  foreach iterm [$inst getITerms] {
    if {![regexp {^(wdata_in|wmask_in|waddr_in|wen_in)} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
      set cell [$driver getInst]
      set kind [[$cell getMaster] getName]
      if {[regexp {^(BUF|INV)} $kind]} {
        set net [[$cell findITerm A] getNet]
        continue
      }
      if {[regexp {^(DFF|SDF)} $kind]} {
        lappend launchers $cell
      }
      break
    }
  }
  return $launchers
}

# the last clock net above a register that no clock gate has passed: the net into its gate, or else the net
# into its leaf buffer
proc ungated_feed {register} {
  set net [[$register findITerm CLK] getNet]
  set feed ""
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set feed [[$cell findITerm CLK] getNet]
    } elseif {$feed eq ""} {
      set feed [[$cell findITerm A] getNet]
    }
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    set net [$input getNet]
  }
  return $feed
}

# Each register file gets a buffer of its own beside its clock pins, since its two pins load a leaf with
# 50 fF. The buffer hangs on the ungated net that feeds most of the registers launching its write inputs,
# so that the hold check at those inputs shares the clock path down to that net and its variation cancels.
# At most four register files share a net, as the four ways of a target buffer group share their write
# registers, and the tree is then evened out with the register files in it.
set micron [$block getDbUnitsPerMicron]
set feed_loads [dict create]
# A gate and a buffer of one size and threshold voltage keep the two pins of a register file within 3 ps at SS
# and FF on the feeds' 35 to 76 ps slews, where other pairs that match on a sharp edge part by up to 35 ps. The
# SLVT pair brings the gated pin within about 15 ps of the write registers' clock at FF. The faster gates are
# 2.59 um wide and do not fit the 2.4 um that a narrow channel leaves between its halos. Repair leaves both
# cells alone, since a resized or faster buffer on one pin undoes the match.
set regfile_gate_cell ICGx5_ASAP7_75t_SL
set regfile_pin_buffer BUFx5_ASAP7_75t_SL
foreach inst [$block getInsts] {
  if {![$inst isBlock] || [$inst findITerm rclk] eq "NULL"} {
    continue
  }
  lassign [[$inst findITerm rclk] getAvgXY] found x y
  set counts [dict create]
  set nets [dict create]
  foreach register [write_launchers $inst] {
    set feed [ungated_feed $register]
    if {$feed ne ""} {
      dict incr counts [$feed getName]
      dict set nets [$feed getName] $feed
    }
  }
  set chosen ""
  foreach {name count} [lsort -integer -decreasing -stride 2 -index 1 $counts] {
    if {![dict exists $feed_loads $name] || [dict get $feed_loads $name] < $regfiles_per_feed} {
      set chosen [dict get $nets $name]
      set shared $count
      break
    }
  }
  if {$chosen eq ""} {
    error "register file [$inst getName]: no free clock net feeds the registers of its write inputs"
  }
  dict incr feed_loads [$chosen getName]
  if {![dict exists $regfile_gates [$inst getName]]} {
    foreach name {rclk wclk} {
      [$inst findITerm $name] connect $chosen
    }
    insert_buffer -buffer_cell $regfile_clock_buffer \
      -load_pins [lmap name {rclk wclk} {get_pins [$inst getName]/$name}] \
      -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
      -buffer_name clkbuf_regfile -net_name clknet_regfile
  } else {
    # A gate takes the place of the buffer on its pin, beside the pins and on the same net, and an ungated
    # pin gets a buffer of its own whose delay matches the gate's at every corner, so that both pins and
    # the write registers' clock keep one arrival.
    set gated [dict get $regfile_gates [$inst getName]]
    dict for {name gate} $gated {
      [$gate findITerm CLK] connect $chosen
      $gate swapMaster [[ord::get_db] findMaster $regfile_gate_cell]
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      set_dont_touch [get_cells [$gate getName]]
    }
    foreach name {rclk wclk} {
      if {![dict exists $gated $name]} {
        [$inst findITerm $name] connect $chosen
        insert_buffer -buffer_cell $regfile_pin_buffer -load_pins [get_pins [$inst getName]/$name] \
          -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
          -buffer_name clkbuf_regfile -net_name clknet_regfile
        set buffer [[[[$inst findITerm $name] getNet] getFirstOutput] getInst]
        set_dont_touch [get_cells [$buffer getName]]
      }
    }
  }
  puts [format "register file %s: clock on %s, which feeds %d of its %d write-input pins' registers" \
    [$inst getName] [$chosen getName] $shared [llength [write_launchers $inst]]]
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

# scan chains by clock leaf
source [file join [file dirname [info script]] scan_restitch.tcl]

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
