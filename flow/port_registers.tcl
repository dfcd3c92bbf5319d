set block [ord::get_db_block]
set die [$block getDieArea]

# the register data pins that a net reaches through buffers and inverters, or none if it reaches other logic
proc register_loads {net} {
  set found {}
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      set more [register_loads [[$inst findITerm Y] getNet]]
      if {$more eq "none"} {
        return none
      }
      lappend found {*}$more
    } elseif {[string match SDFH* $master] && [[$load getMTerm] getName] eq "D"} {
      lappend found $inst
    } else {
      return none
    }
  }
  return $found
}

# rows, and the stretches of them that taps and endcaps already take
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set rows [lsort -integer -index 0 $rows]
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED} || [$inst isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# the free place in a row nearest x for a cell of this width, on the site grid, or none
proc free_place {row x width} {
  lassign $row y low high orient site
  set spans {}
  if {[dict exists $::taken $y]} {
    set spans [lsort -integer -index 0 [dict get $::taken $y]]
  }
  set best none
  set start $low
  foreach span [concat $spans [list [list $high $high]]] {
    lassign $span span_low span_high
    set first [expr {$low + ($start - $low + $site - 1) / $site * $site}]
    set last [expr {$low + ($span_low - $width - $low) / $site * $site}]
    if {$last >= $first} {
      set wanted [expr {$low + ($x - $width / 2 - $low) / $site * $site}]
      set place [expr {max($first, min($wanted, $last))}]
      if {$best eq "none" || abs($place - $wanted) < abs($best - $wanted)} {
        set best $place
      }
    }
    set start [expr {max($start, $span_high)}]
  }
  return $best
}

# registers of inputs, with the place of their pin and the edge that it is on
set wanted {}
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getNet] eq "NULL"} {
    continue
  }
  set registers [register_loads [$port getNet]]
  if {$registers eq "none" || ![llength $registers]} {
    continue
  }
  set box [$port getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach register $registers {
    lappend wanted [list $register $x $y]
  }
}

# each goes to the free place nearest its pin within the nearest rows, held there through global placement
set held {}
foreach item [lsort -integer -index 1 $wanted] {
  lassign $item inst x y
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row $rows {
    set distance_y [expr {abs([lindex $row 0] - $y)}]
    if {[llength $best] && $distance_y > [lindex $best 0]} {
      continue
    }
    set place [free_place $row $x $width]
    if {$place eq "none"} {
      continue
    }
    set cost [expr {abs($place + $width / 2 - $x) + $distance_y}]
    if {![llength $best] || $cost < [lindex $best 0]} {
      set best [list $cost $place $row]
    }
  }
  if {![llength $best]} {
    error "no free place near the pin of [$inst getName]"
  }
  lassign $best cost place row
  $inst setOrient [lindex $row 3]
  $inst setLocation $place [lindex $row 0]
  $inst setPlacementStatus FIRM
  dict lappend taken [lindex $row 0] [list $place [expr {$place + $width}]]
  lappend held $inst
}
puts "port registers: [llength $held] placed beside their pins"
