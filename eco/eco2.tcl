source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
set out $::env(ECO_OUT)
file mkdir $out

read_corner_libraries
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_wire_values
set_dont_use $dont_use_cells
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
puts "start database:"
report_corner_slack

set block [ord::get_db_block]

# start placement, to count what the round touches
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# registers of the ring node, by their RTL names
proc find_register {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

set busy_copy [find_register {ring.busy_copy$*}]
set sent_flush [find_register {ring.sent_flush$*}]
set acked_flush [find_register {ring.acked_flush$*}]
set ring_reset [find_register {ring_reset.second$*}]
foreach inst [list $busy_copy $sent_flush $acked_flush $ring_reset] {
  puts "[$inst getName]: [[$inst getMaster] getName]"
}

# The scan flops have an inverted output only, so each register is read from QN.
proc inverted_output {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] drives nothing on QN"
  }
  return $net
}

proc combinational {inst} {
  expr {![[$inst getMaster] isSequential] && ![$inst isBlock]}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# the busy copy's next-state logic, traced back from its D pin to registers and ports
set next_state_cone [dict create]
set nets [list [[$busy_copy findITerm D] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set driver [driver_of $net]
  if {$driver eq "" || ![combinational $driver] || [dict exists $next_state_cone [$driver getName]]} {
    continue
  }
  dict set next_state_cone [$driver getName] $driver
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
}
puts "busy copy next state: [dict size $next_state_cone] cells"

# synchronized ring reset, high while the ring is in reset, taken from its copy nearest the busy copy
set ring_reset_nets [list [inverted_output $ring_reset]]
set nets $ring_reset_nets
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        lappend ring_reset_nets $output
        lappend next $output
      }
    }
  }
  set nets $next
}
set ring_reset_net [lindex $ring_reset_nets 0]
set nearest [distance $ring_reset $busy_copy]
foreach net $ring_reset_nets {
  set driver [driver_of $net]
  if {$driver ne "" && [distance $driver $busy_copy] < $nearest} {
    set nearest [distance $driver $busy_copy]
    set ring_reset_net $net
  }
}
puts "ring reset: [llength $ring_reset_nets] nets, [$ring_reset_net getName] taken"

# status loads of the busy copy: every input on the copy or on its inverted or buffered copies that is neither
# its own next state nor a scan input, with the polarity that it reads
set status_loads {}
set nets [list [list [inverted_output $busy_copy] 1]]
while {[llength $nets]} {
  lassign [lindex $nets 0] net inverted
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    if {[regexp {^(INV|BUF|HB)} $master] && [dict exists $next_state_cone [$inst getName]]} {
      lappend nets [list [[$inst findITerm Y] getNet] [expr {[string match INV* $master] ? !$inverted : $inverted}]]
      continue
    }
    if {[dict exists $next_state_cone [$inst getName]]} {
      continue
    }
    if {![combinational $inst]} {
      error "busy copy feeds register [$inst getName] outside its scan chain"
    }
    lappend status_loads [list $iterm $net $inverted]
  }
}
if {[llength $status_loads] == 0} {
  error "no status load of the busy copy found"
}
foreach load $status_loads {
  lassign $load iterm net inverted
  puts "status load of the busy copy: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName],\
    [expr {$inverted ? "inverted" : "true"}]"
}

# the edit
# The busy copy is set while the ring is in reset: its next state is ORed with the synchronized ring reset,
# which the old logic already reads, so the copy is 1 whenever either side is in reset.
# STATUS[0] also reads 1 while the launched flush toggle differs from the acknowledged one, so the status
# logic reads the busy copy ORed with (sent XOR acked) in place of the copy, and where it reads the copy
# inverted, the inverse, built as AND(inverted copy, XNOR of the two toggles).
remove_fillers
global_route -start_incremental

proc add_cell {name master near} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign [$near getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc add_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

set busy_next [add_net eco2_busy_next]
set old_next [[$busy_copy findITerm D] getNet]
set busy_reset [add_cell eco2_busy_reset OR2x2_ASAP7_75t_R $busy_copy]
[$busy_copy findITerm D] disconnect
[$busy_copy findITerm D] connect $busy_next
[$busy_reset findITerm A] connect $old_next
[$busy_reset findITerm B] connect $ring_reset_net
[$busy_reset findITerm Y] connect $busy_next

# the toggles are compared from their inverted outputs, which gives the same XOR
set added [list $busy_reset]
set status_nets {}
foreach load $status_loads {
  lassign $load iterm net inverted
  set polarity [expr {$inverted ? "inverted" : "true"}]
  if {![dict exists $status_nets $polarity]} {
    set status_net [add_net eco2_status_busy_$polarity]
    if {$inverted} {
      set flush_same [add_net eco2_flush_same]
      set compare_same [add_cell eco2_flush_xnor XNOR2x1_ASAP7_75t_R [$iterm getInst]]
      [$compare_same findITerm A] connect [inverted_output $sent_flush]
      [$compare_same findITerm B] connect [inverted_output $acked_flush]
      [$compare_same findITerm Y] connect $flush_same
      lappend added $compare_same
      set gate [add_cell eco2_status_gate_$polarity AND2x2_ASAP7_75t_R [$iterm getInst]]
      [$gate findITerm A] connect $net
      [$gate findITerm B] connect $flush_same
    } else {
      set flush_differs [add_net eco2_flush_differs]
      set compare_differs [add_cell eco2_flush_xor XOR2x1_ASAP7_75t_R [$iterm getInst]]
      [$compare_differs findITerm A] connect [inverted_output $sent_flush]
      [$compare_differs findITerm B] connect [inverted_output $acked_flush]
      [$compare_differs findITerm Y] connect $flush_differs
      lappend added $compare_differs
      set gate [add_cell eco2_status_gate_$polarity OR2x2_ASAP7_75t_R [$iterm getInst]]
      [$gate findITerm A] connect $net
      [$gate findITerm B] connect $flush_differs
    }
    [$gate findITerm Y] connect $status_net
    dict set status_nets $polarity $status_net
    lappend added $gate
  }
  $iterm disconnect
  $iterm connect [dict get $status_nets $polarity]
}
global_connect
puts "added: [lmap inst $added {string cat [$inst getName] " " [[$inst getMaster] getName]}]"

# new cells legalized on free sites, every other cell locked where it is
proc place_changed {start_cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $start_cells $name]} {
      continue
    }
    if {[dict get $start_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# wires of every net with a new, moved or resized cell or a rewired pin, to be routed again
proc free_changed_nets {start_cells extra_nets} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach net $extra_nets {
    dict set nets [$net getName] $net
  }
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [dict get $start_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "$changed cells added, resized or moved since the start, [dict size $nets] nets to route again"
}

set rewired_nets [list $old_next $busy_next $ring_reset_net [inverted_output $sent_flush] [inverted_output $acked_flush]]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
      lappend rewired_nets [$iterm getNet]
    }
  }
}
foreach load $status_loads {
  lappend rewired_nets [lindex $load 1]
}
set rewired_nets [lsort -unique $rewired_nets]
place_changed $start_cells
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "%s placed at %.3f %.3f um" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
free_changed_nets $start_cells $rewired_nets
global_route -end_incremental -congestion_report_file $out/congestion_edit.txt
estimate_parasitics -global_routing
puts "after the edit at global route:"
report_corner_slack

# repair of the new cells' nets alone, on the global routes, with the tree and every other cell held
global_route -start_incremental
set open_nets [dict create]
foreach net $rewired_nets {
  dict set open_nets [$net getName] 1
}
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $open_nets [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

place_changed $start_cells
free_changed_nets $start_cells $rewired_nets
global_route -end_incremental -congestion_report_file $out/congestion.txt
estimate_parasitics -global_routing
puts "after repair at global route:"
report_corner_slack

# detailed route
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $out/violations.txt -verbose 1

# fill, supplies and results
filler_placement $filler_cells
global_connect
check_supply_pins
check_placement
write_db $out/$design.odb
write_def $out/$design.def
