source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
set out $::env(ECO_OUT)
file mkdir $out

read_corner_libraries
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_wire_values
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# start placement, to count what the round touches
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The database keeps the brackets of bus bits escaped; the netlist and the chain list do not.
proc plain {name} {
  return [string map {\\ ""} $name]
}

# registers by their RTL names, the part of the cell name before the flip-flop suffix
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![string match *gate_cell [$inst getName]]} {
    dict set registers [lindex [split [plain [$inst getName]] \$] 0] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "no register $name"
  }
  return [dict get $::registers $name]
}

proc cell {name} {
  set inst [[ord::get_db_block] findInst [string map {\[ \\[ \] \\]} $name]]
  if {$inst eq "NULL"} {
    error "no cell $name"
  }
  return $inst
}

# The scan flops have an inverted output only, so each register is read from QN.
proc inverted_output {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] drives nothing on QN"
  }
  return $net
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc combinational {inst} {
  expr {![[$inst getMaster] isSequential] && ![$inst isBlock]}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# new cells, each placed first on the cell it serves and legalized later
set added {}
set rewired_nets {}
set serial 0

proc add_net {} {
  return [odb::dbNet_create [ord::get_db_block] [format mend_net_%d [incr ::serial]]]
}

proc add_cell {master near} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [format mend_cell_%d [incr ::serial]]]
  lassign [$near getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# a gate on the given input nets, by pin name; returns its output net
proc gate {master near pins} {
  set inst [add_cell $master $near]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
    lappend ::rewired_nets $net
  }
  set output [add_net]
  [output_pin $inst] connect $output
  lappend ::rewired_nets $output
  return $output
}

proc inverse {net near} {
  return [gate INVx1_ASAP7_75t_R $near [list A $net]]
}

# a pin taken off its net, which the caller drives again; returns the old net
proc take_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  $iterm disconnect
  lappend ::rewired_nets $net
  return $net
}

proc drive_pin {inst pin net} {
  [$inst findITerm $pin] connect $net
  lappend ::rewired_nets $net
}

# synchronized core reset: the second stage holds the reset pin's level, so its QN is high in reset
# Every buffered or inverted copy is recorded with the level that it has out of reset.
set reset_values [dict create]
set nets [list [list [inverted_output [register core_reset.second]] 0]]
while {[llength $nets]} {
  lassign [lindex $nets 0] net value
  set nets [lrange $nets 1 end]
  if {[dict exists $reset_values [$net getName]]} {
    continue
  }
  dict set reset_values [$net getName] $value
  foreach iterm [signal_loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      lappend nets [list [pin_net $inst Y] $value]
    } elseif {[regexp {^INV} $master]} {
      lappend nets [list [pin_net $inst Y] [expr {!$value}]]
    }
  }
}
puts "core reset: [dict size $reset_values] nets"

proc reset_free_net {near} {
  foreach {name value} $::reset_values {
    if {$value == 1} {
      return [[ord::get_db_block] findNet $name]
    }
  }
  return [inverse [inverted_output [register core_reset.second]] $near]
}

# every reset net in the cone of a register or gate pin is replaced by a tie cell at the level that the net has
# out of reset, so the pin sees its function without the reset; gates that also feed other pins are copied
proc copy_gate {inst} {
  set copy [add_cell [[$inst getMaster] getName] $inst]
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
    }
  }
  [output_pin $copy] connect [add_net]
  return $copy
}

proc untie_reset {inst pin} {
  set target [$inst findITerm $pin]
  for {set round 0} {$round < 8} {incr round} {
    set reset_nets [dict create]
    set seen [dict create]
    set nets [list [$target getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      if {[dict exists $::reset_values [$net getName]]} {
        dict set reset_nets [$net getName] $net
        continue
      }
      set driver [driver_of $net]
      if {$driver eq "" || ![combinational [$driver getInst]]} {
        continue
      }
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
    if {[dict size $reset_nets] == 0} {
      if {$round == 0} {
        error "[$inst getName]/$pin reads no core reset"
      }
      return
    }
    dict for {name net} $reset_nets {
      set value [dict get $::reset_values $name]
      set tie [add_cell [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}] $inst]
      set level [add_net]
      [$tie findITerm [expr {$value ? "H" : "L"}]] connect $level
      lappend ::rewired_nets $level
      substitute_in_cone [list $target] $net $level
    }
  }
  error "[$inst getName]/$pin still reads the core reset after eight rounds"
}

# In the cone of the target pins, every path from the net 'from' is moved to the net 'to'. A gate whose
# output also feeds pins outside the cone, directly or through gates that keep their function, is copied,
# so those pins keep the old function.
proc substitute_in_cone {targets from to} {
  set cone [dict create]
  set nets {}
  foreach iterm $targets {
    lappend nets [$iterm getNet]
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq $from} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![combinational [$driver getInst]] || [dict exists $cone [[$driver getInst] getName]]} {
      continue
    }
    dict set cone [[$driver getInst] getName] [$driver getInst]
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend nets [$input getNet]
      }
    }
  }

  # gates that read 'from', directly or through other such gates, in order from 'from'
  set reached [dict create [$from getName] 1]
  set order {}
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name inst} $cone {
      if {[dict exists $reached [[pin_net_of_output $inst] getName]]} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [dict exists $reached [[$input getNet] getName]]} {
          lappend order $inst
          dict set reached [[pin_net_of_output $inst] getName] 1
          set changed 1
          break
        }
      }
    }
  }
  set inside [dict create]
  foreach inst $order {
    dict set inside $inst 1
  }
  foreach iterm $targets {
    dict set inside [$iterm getInst] 1
  }

  # a gate keeps its function where a load outside the cone, or a gate that keeps its own, reads it
  set keep [dict create]
  foreach inst [lreverse $order] {
    foreach load [signal_loads [pin_net_of_output $inst]] {
      if {![dict exists $inside [$load getInst]] || [dict exists $keep [$load getInst]]} {
        dict set keep $inst 1
      }
    }
  }

  set replaced [dict create [$from getName] $to]
  foreach inst $order {
    set output [pin_net_of_output $inst]
    if {[dict exists $keep $inst]} {
      set gate_inst [copy_gate $inst]
      dict set replaced [$output getName] [pin_net_of_output $gate_inst]
      lappend ::rewired_nets [pin_net_of_output $gate_inst]
    } else {
      set gate_inst $inst
      dict set replaced [$output getName] $output
    }
    foreach input [$gate_inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      set net [$input getNet]
      if {[dict exists $replaced [$net getName]] && [dict get $replaced [$net getName]] ne $net} {
        $input disconnect
        $input connect [dict get $replaced [$net getName]]
        lappend ::rewired_nets $net
      }
    }
  }
  set moved 0
  foreach iterm $targets {
    set net [$iterm getNet]
    if {[dict exists $replaced [$net getName]] && [dict get $replaced [$net getName]] ne $net} {
      $iterm disconnect
      $iterm connect [dict get $replaced [$net getName]]
      lappend ::rewired_nets $net [dict get $replaced [$net getName]]
      incr moved
    }
  }
  puts "[llength $order] gates between [$from getName] and the targets, [dict size $keep] copied, $moved target pins moved"
  return [llength $order]
}

proc pin_net_of_output {inst} {
  return [[output_pin $inst] getNet]
}

puts "start database:"
report_corner_slack

remove_fillers
global_route -start_incremental

# 1. counter snapshot and acknowledge
# The acknowledge follows the synchronized request in reset too, and the snapshot is loaded only in an
# exchange: the reset input of each gate in front of them is tied to its level out of reset. The busy flag
# keeps its reset term, so that an exchange in the first cycle of a reset already reports the sweep.
untie_reset [register ring.core_side.acknowledge] D
untie_reset [cell ring.core_side.snapshot_gate.gate_cell] ENA
set snapshot_bits 0
dict for {name inst} $registers {
  if {[string match {ring.core_side.snapshot\[*\]} $name]} {
    untie_reset $inst D
    incr snapshot_bits
  }
}
if {$snapshot_bits != 256} {
  error "$snapshot_bits snapshot registers found"
}
puts "snapshot: $snapshot_bits registers, the acknowledge and the gate out of reset"

# 2. the node's copy from the second exchange after a ring reset
# ready is request == synchronized acknowledge; in the copy's cone each gate that compares the two is
# followed by one that also reads 'launched'.
set request_net [inverted_output [register ring.request]]
set acknowledge_net [inverted_output [register ring.acknowledge_sync.second]]
set launched_net [inverted_output [register ring.launched]]
set copy_pins [list [[register ring.busy_copy] findITerm D]]
dict for {name inst} $registers {
  if {[string match {ring.counter_copy\[*\]} $name]} {
    lappend copy_pins [$inst findITerm D]
  }
}
if {[llength $copy_pins] != 257} {
  error "[llength $copy_pins] copy registers found"
}
set copy_cone [dict create]
set nets [lmap iterm $copy_pins {$iterm getNet}]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $copy_cone [$net getName]]} {
    continue
  }
  dict set copy_cone [$net getName] 1
  set driver [driver_of $net]
  if {$driver ne "" && [combinational [$driver getInst]]} {
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend nets [$input getNet]
      }
    }
  }
}
set compares 0
foreach iterm [signal_loads $request_net] {
  set inst [$iterm getInst]
  if {![regexp {^X(N?)OR2} [[$inst getMaster] getName]]} {
    continue
  }
  set inputs [lmap input [$inst getITerms] {expr {[$input isInputSignal] ? [$input getNet] : [continue]}}]
  if {[lsearch -exact $inputs $acknowledge_net] < 0} {
    continue
  }
  set ready_net [pin_net_of_output $inst]
  if {![dict exists $copy_cone [$ready_net getName]]} {
    continue
  }
  if {[string match XOR* [[$inst getMaster] getName]]} {
    # the XOR is high when not ready, so not ready or not launched
    set ready_launched [gate OR2x2_ASAP7_75t_R $inst [list A $ready_net B $launched_net]]
  } else {
    set launched [inverse $launched_net $inst]
    set ready_launched [gate AND2x2_ASAP7_75t_R $inst [list A $ready_net B $launched]]
  }
  if {[substitute_in_cone $copy_pins $ready_net $ready_launched] == 0} {
    error "[$inst getName] compares the request and acknowledge but feeds no copy register"
  }
  incr compares
}
if {$compares == 0} {
  error "no gate compares the request with the synchronized acknowledge"
}

# 3. updates queued when a sweep begins
# stale counts the oldest queue entries that waited when a sweep began; retire_stale marks the retiring one
set count [register update.count_q\[0\]]
set not_reset [reset_free_net $count]
set issue [pin_net [cell update.retire_gate.gate_cell] ENA]
set busy_inverted [inverted_output [register update.busy_q]]
set flush_start_inverted [inverted_output [register ring.core_side.flush_start]]
set clock_net [pin_net $count CLK]
set scan_enable [pin_net $count SE]

set stale {}
# named as synthesis names them from the mended RTL, so that the equivalence check pairs them
set stale_names [list {update.stale_q\[0\]$_SDFFE_PP0P_} {update.stale_q\[1\]$_SDFFE_PP0P_} \
  {update.stale_q\[2\]$_SDFFE_PP0P_} {update.retire_stale_q$_SDFF_PP0_}]
foreach name $stale_names {
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] $name]
  lassign [$count getLocation] x y
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
  lappend added $flop
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm QN] connect [add_net]
  lappend stale $flop
}
lassign $stale stale0 stale1 stale2 retire_stale
set qs0 [inverted_output $stale0]
set qs1 [inverted_output $stale1]
set qs2 [inverted_output $stale2]

# scan: the new flops follow the first count register in its chain
set chain_net [inverted_output $count]
set chain_next {}
foreach iterm [signal_loads $chain_net] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    lappend chain_next $iterm
  }
}
if {[llength $chain_next] != 1} {
  error "[$count getName] feeds [llength $chain_next] scan inputs"
}
set chain_next [lindex $chain_next 0]
$chain_next disconnect
set previous $chain_net
foreach flop $stale {
  [$flop findITerm SI] connect $previous
  set previous [inverted_output $flop]
}
$chain_next connect $previous
lappend rewired_nets $chain_net $previous

# the chain list of the start, with the new flops after the count register and the chain's length
set chain_file [open $::env(MEND_CHAINS)]
set chain_lines [split [string trimright [read $chain_file] \n] \n]
close $chain_file
set header -1
set inserted 0
set lines {}
foreach line $chain_lines {
  if {[string match {# written by*} $line]} {
    set line "# written by eco/mend.tcl: the start's chains with the flops that the mend adds"
  }
  if {[string match {chain *} $line]} {
    set header [llength $lines]
  }
  lappend lines $line
  if {[string trim $line] eq [plain [$count getName]]} {
    foreach flop $stale {
      lappend lines "  [plain [$flop getName]]"
    }
    regexp {length (\d+)$} [lindex $lines $header] -> length
    lset lines $header [regsub {length \d+$} [lindex $lines $header] "length [expr {$length + [llength $stale]}]"]
    incr inserted
  }
}
if {$inserted != 1} {
  error "[plain [$count getName]] is $inserted times in $::env(MEND_CHAINS)"
}
set chain_file [open $out/scan_chains.txt w]
puts $chain_file [join $lines \n]
close $chain_file

set busy [inverse $busy_inverted $count]
set sweep_begins [gate NOR2x1_ASAP7_75t_R $count [list A $busy B $flush_start_inverted]]
set sweep_waits [inverse $sweep_begins $count]
set nonzero [gate NAND3x1_ASAP7_75t_R $count [list A $qs0 B $qs1 C $qs2]]
set decrement [gate AND2x2_ASAP7_75t_R $count [list A $issue B $nonzero]]
set hold [inverse $decrement $count]
drive_pin $retire_stale D [gate AND2x2_ASAP7_75t_R $count [list A $decrement B $not_reset]]

set stale_true [list [inverse $qs0 $count] [inverse $qs1 $count] [inverse $qs2 $count]]
set low_pair [gate AND2x2_ASAP7_75t_R $count [list A $qs0 B $qs1]]
set less [list $qs0 [gate XNOR2x1_ASAP7_75t_R $count [list A $qs1 B $qs0]] \
  [gate XNOR2x1_ASAP7_75t_R $count [list A $qs2 B $low_pair]]]
foreach bit {0 1 2} flop [list $stale0 $stale1 $stale2] {
  set counted [pin_net [register update.count_q\[$bit\]] D]
  set kept [gate AO22x1_ASAP7_75t_R $count [list A1 $decrement A2 [lindex $less $bit] B1 $hold B2 [lindex $stale_true $bit]]]
  set kept [gate AND2x2_ASAP7_75t_R $count [list A $kept B $not_reset]]
  drive_pin $flop D [gate AO22x1_ASAP7_75t_R $count [list A1 $sweep_begins A2 $counted B1 $sweep_waits B2 $kept]]
}

# training reads update_enable and not retire_stale: every register, gate and macro input that the enable's
# QN reaches through logic, but the enable register's own next state, reads its inverse ORed with retire_stale
proc forward_pins {net exclude} {
  set pins {}
  set seen [dict create]
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [signal_loads $net] {
      set inst [$iterm getInst]
      if {$inst eq $exclude || [[$iterm getMTerm] getName] eq "SI"} {
        continue
      }
      if {[combinational $inst] && ![string match *gate_cell [$inst getName]]} {
        lappend nets [pin_net_of_output $inst]
      } else {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

set update_enable [register ring.core_side.control\[2\]]
set enable_inverted [inverted_output $update_enable]
set retire_stale_true [inverse [inverted_output $retire_stale] $count]
set train_enable_inverted [gate OR2x2_ASAP7_75t_R $count [list A $enable_inverted B $retire_stale_true]]
set train_pins {}
foreach iterm [forward_pins $enable_inverted $update_enable] {
  if {[$iterm getInst] ne [[driver_of $train_enable_inverted] getInst]} {
    lappend train_pins $iterm
  }
}
puts "update enable: [llength $train_pins] register, gate and macro inputs read it"
substitute_in_cone $train_pins $enable_inverted $train_enable_inverted

# 4. a hit on a block that now ends at the window edge clears its target buffer way
set retire [dict create]
foreach {name bit} {drops0 0 drops1 1 exception 2 mispredict 3 kind0 49 kind1 50 kind2 51} {
  dict set retire $name [inverted_output [register update.retire_q\[$bit\]]]
}
set checkpoint [cell checkpoint.g_macro\[2\].macro.macro]
set hit [pin_net $checkpoint {rdata_out[7]}]
set way [list [pin_net $checkpoint {rdata_out[8]}] [pin_net $checkpoint {rdata_out[9]}] [pin_net $checkpoint {rdata_out[10]}]]
set anchor [register update.retire_q\[49\]]

set kind_none [gate AND3x1_ASAP7_75t_R $anchor [list A [dict get $retire kind0] B [dict get $retire kind1] C [dict get $retire kind2]]]
set kind_some [inverse $kind_none $anchor]
set train_enable [inverse $train_enable_inverted $anchor]
set retire_valid [inverse [inverted_output [register update.retire_valid_q]] $anchor]
set previous_valid [inverse [inverted_output [register update.previous_valid_q]] $anchor]
set older_valid [inverse [inverted_output [register update.older_valid_q]] $anchor]
set previous_clean [inverted_output [register update.previous_path_q\[84\]]]
set btb_enable [inverse [inverted_output [register ring.core_side.control\[3\]]] $anchor]
set mispredict [inverse [dict get $retire mispredict] $anchor]
set train_first [gate AND5x1_ASAP7_75t_R $anchor [list A $retire_valid B $train_enable C $busy_inverted \
  D [dict get $retire drops0] E [dict get $retire drops1]]]
set train_second [gate AND4x1_ASAP7_75t_R $anchor [list A $previous_valid B $older_valid C $previous_clean \
  D [dict get $retire exception]]]
set remove_terms [gate AND5x1_ASAP7_75t_R $anchor [list A $btb_enable B $kind_none C $hit D $mispredict E $train_first]]
set remove [gate AND2x2_ASAP7_75t_R $anchor [list A $remove_terms B $train_second]]
set remove_in_run [gate AND2x2_ASAP7_75t_R $anchor [list A $remove B [reset_free_net $anchor]]]
set way_low [lmap bit $way {inverse $bit $anchor}]

foreach group {0 1} {
  set prefix btb.g_group\[$group\].group
  set group_bit [expr {$group ? [lindex $way 2] : [lindex $way_low 2]}]
  foreach local {0 1 2 3} {
    set enable [register $prefix.write_enable_q\[$local\]]
    set bit0 [expr {$local & 1 ? [lindex $way 0] : [lindex $way_low 0]}]
    set bit1 [expr {$local & 2 ? [lindex $way 1] : [lindex $way_low 1]}]
    set selected [gate AND4x1_ASAP7_75t_R $enable [list A $remove_in_run B $group_bit C $bit1 D $bit0]]
    set old [take_pin $enable D]
    drive_pin $enable D [gate OR2x2_ASAP7_75t_R $enable [list A $old B $selected]]
  }
  set write_gate [cell $prefix.write_gate.gate_cell]
  set group_remove [gate AND2x2_ASAP7_75t_R $write_gate [list A $remove B $group_bit]]
  set old [take_pin $write_gate ENA]
  drive_pin $write_gate ENA [gate OR2x2_ASAP7_75t_R $write_gate [list A $old B $group_remove]]
  set valid [register $prefix.write_entry_q\[63\]]
  set old [take_pin $valid D]
  drive_pin $valid D [gate AND2x2_ASAP7_75t_R $valid [list A $old B $kind_some]]
}
puts "target buffer: removal on both groups"

global_connect
puts "added: [llength $added] cells"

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

set rewired_nets [lsort -unique $rewired_nets]
place_changed $start_cells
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
