set block [ord::get_db_block]

# flip-flops by their names as the chain file writes them
set by_name [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
  }
}

# chains as placement stitched them
set chains {}
set headers {}
set file [open $::env(LAYOUT_CHAINS)]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  if {[string match "chain *" $line]} {
    lappend headers $line
    lappend chains {}
    continue
  }
  set name [string trim $line]
  if {![dict exists $by_name $name]} {
    error "scan flip-flop $name of $::env(LAYOUT_CHAINS) is not in the design"
  }
  lset chains end [concat [lindex $chains end] [list [dict get $by_name $name]]]
}
close $file
if {[llength $chains] != 9} {
  error "$::env(LAYOUT_CHAINS) holds [llength $chains] chains, not 9"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# the nearest flip-flop first, from a point
proc nearest_path {insts start} {
  set path {}
  set point $start
  while {[llength $insts] > 0} {
    set best 0
    set best_distance -1
    for {set index 0} {$index < [llength $insts]} {incr index} {
      set length [distance $point [centre [lindex $insts $index]]]
      if {$best_distance < 0 || $length < $best_distance} {
        set best $index
        set best_distance $length
      }
    }
    set inst [lindex $insts $best]
    lappend path $inst
    set point [centre $inst]
    set insts [lreplace $insts $best $best]
  }
  return $path
}

# Within a chain, the flip-flops of one clock leaf follow each other, so that the clock path that launches
# and captures a shift is shared up to the leaf and its variation cancels in the hold check. The leaves are
# visited in the chain's own serpentine order, and both ends stay where placement put them, beside the ports
# and off the synchronizers' first stages.
set links 0
set shared_before 0
set shared_after 0
set restitched {}
foreach cells $chains {
  set first [lindex $cells 0]
  set last [lindex $cells end]
  set middle [lrange $cells 1 end-1]

  for {set index 1} {$index < [llength $cells]} {incr index} {
    if {[[[lindex $cells $index] findITerm CLK] getNet] eq [[[lindex $cells $index-1] findITerm CLK] getNet]} {
      incr shared_before
    }
  }

  set leaves [dict create]
  set rank [dict create]
  set position 0
  foreach inst $middle {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend leaves $leaf $inst
    if {![dict exists $rank $leaf]} {
      dict set rank $leaf $position
    }
    incr position
  }
  set first_leaf [[[$first findITerm CLK] getNet] getName]
  set last_leaf [[[$last findITerm CLK] getNet] getName]
  if {[dict exists $rank $first_leaf]} {
    dict set rank $first_leaf -1
  }
  if {[dict exists $rank $last_leaf]} {
    dict set rank $last_leaf $position
  }
  set order [lsort -integer -stride 2 -index 1 [dict get $rank]]

  set chain [list $first]
  foreach {leaf position} $order {
    lappend chain {*}[nearest_path [dict get $leaves $leaf] [centre [lindex $chain end]]]
  }
  lappend chain $last
  if {[llength $chain] != [llength $cells]} {
    error "restitched chain of [llength $chain] flip-flops from [llength $cells]"
  }

  for {set index 1} {$index < [llength $chain]} {incr index} {
    if {[[[lindex $chain $index] findITerm CLK] getNet] eq [[[lindex $chain $index-1] findITerm CLK] getNet]} {
      incr shared_after
    }
  }
  lappend restitched $chain
  incr links [expr {[llength $chain] - 1}]
}

# each SI onto the QN of the flip-flop before it; buffers left without loads go
set old_nets {}
foreach chain $restitched {
  for {set index 1} {$index < [llength $chain]} {incr index} {
    set previous [lindex $chain $index-1]
    set scan_input [[lindex $chain $index] findITerm SI]
    set output [$previous findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_[$previous getName]"]
      $output connect $net
    }
    set old [$scan_input getNet]
    if {$old ne $net} {
      $scan_input disconnect
      $scan_input connect $net
      lappend old_nets $old
    }
  }
}
set removed 0
while {[llength $old_nets] > 0} {
  set next {}
  foreach net [lsort -unique $old_nets] {
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set feed [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$feed ne "NULL"} {
      lappend next $feed
    }
  }
  set old_nets $next
}
puts "scan: $links links, $shared_before within one clock leaf as placed, $shared_after after restitching; $removed buffers left without loads removed"

set file [open $::env(LAYOUT_OUT)/scan_chains.txt w]
puts $file "# written by flow/scan_restitch.tcl: each chain from scan_in to scan_out, cells by their netlist names"
puts $file "# every cell is an SDFH, whose QN gives its state inverted to the next SI"
foreach header $headers chain $restitched {
  puts $file $header
  foreach inst $chain {
    puts $file "  [string map {\\ {}} [$inst getName]]"
  }
}
close $file
