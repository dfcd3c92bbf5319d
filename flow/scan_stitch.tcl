set block [ord::get_db_block]

# the port that a net's clock comes from, through clock gates, buffers and inverters
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# where a data pin's value comes from, through buffers and inverters: a port name or an instance
proc data_source {net} {
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# scan flip-flops by clock
set domain [dict create]
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock ni {clk ring_clk}} {
    error "[$inst getName] is clocked from '$clock', neither clk nor ring_clk"
  }
  set box [$inst getBBox]
  dict set domain $inst $clock
  dict lappend flops $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# loads of a net that do logic or store, past buffers and inverters; scan inputs are left out
proc functional_loads {net} {
  set loads [lmap port [$net getBTerms] {string cat port: [$port getName]}]
  foreach load [$net getITerms] {
    if {[$load isOutputSignal] || [[$load getMTerm] getName] eq "SI"} {
      continue
    }
    set inst [$load getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend loads {*}[functional_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend loads $load
    }
  }
  return $loads
}

# synchronizer first stages: fed from a port or from the other clock, and feeding only the second stage
set first_stages [dict create]
dict for {inst clock} $domain {
  set source [data_source [[$inst findITerm D] getNet]]
  if {[dict exists $domain $source]} {
    if {[dict get $domain $source] eq $clock} {
      continue
    }
  } elseif {$source eq "" || [$block findBTerm $source] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [functional_loads $net]
  set load [lindex $loads 0]
  if {[llength $loads] != 1 || [string match port:* $load] || [[$load getMTerm] getName] ne "D"} {
    continue
  }
  set second [$load getInst]
  if {[dict exists $domain $second] && [dict get $domain $second] eq $clock} {
    dict set first_stages $inst 1
  }
}
puts "scan: [dict size $first_stages] synchronizer first stages kept off the chain ends:"
foreach inst [dict keys $first_stages] {
  puts "  [$inst getName]"
}

# order by place: up the lower half of a band eastward, back along the upper half, so that both ends lie west
proc serpentine {flops} {
  set flops [lsort -integer -index 2 $flops]
  set half [expr {[llength $flops] / 2}]
  set lower [lsort -integer -index 1 [lrange $flops 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 1 [lrange $flops $half end]]
  return [lmap flop [concat $lower $upper] {lindex $flop 0}]
}

# chains 0 to 7 take eight bands of clk flip-flops from south to north, chain 8 all of ring_clk
set chains {}
set core_flops [lsort -integer -index 2 [dict get $flops clk]]
set count [llength $core_flops]
for {set chain 0} {$chain < 8} {incr chain} {
  set first [expr {$chain * $count / 8}]
  set last [expr {($chain + 1) * $count / 8 - 1}]
  lappend chains [serpentine [lrange $core_flops $first $last]]
}
lappend chains [serpentine [dict get $flops ring_clk]]

# stitch: scan_in to the first SI, each QN to the next SI, the last QN to scan_out
set file [open $::env(LAYOUT_OUT)/scan_chains.txt w]
puts $file "# written by flow/scan_stitch.tcl: each chain from scan_in to scan_out, cells by their netlist names"
puts $file "# every cell is an SDFH, whose QN gives its state inverted to the next SI"
for {set chain 0} {$chain < 9} {incr chain} {
  set cells [lindex $chains $chain]
  set end [llength $cells]
  while {$end > 0 && [dict exists $first_stages [lindex $cells [expr {$end - 1}]]]} {
    incr end -1
  }
  if {$end == 0} {
    error "chain $chain holds only synchronizer first stages"
  }
  set cells [concat [lreplace $cells [expr {$end - 1}] [expr {$end - 1}]] [list [lindex $cells [expr {$end - 1}]]]]

  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $cells {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
      $output connect $net
    }
  }

  # the RTL ties scan_out low, through a buffer or straight from a tie cell: remove both and join the port to
  # the chain
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  while {[set driver [$tied getFirstOutput]] ne "NULL"} {
    set cell [$driver getInst]
    set kind [[$cell getMaster] getName]
    if {![regexp {^(BUF|TIE)} $kind] || [llength [$tied getITerms]] > 1 || [llength [$tied getBTerms]] > 0} {
      error "scan_out\[$chain\] is driven by [$cell getName] ($kind), not by a tie"
    }
    set input [$cell findITerm A]
    set feed [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $tied
    if {$feed eq "NULL" || [llength [$feed getITerms]] > 1 || [llength [$feed getBTerms]] > 0} {
      break
    }
    set tied $feed
  }
  $port connect $net

  set clock [dict get $domain [lindex $cells 0]]
  puts $file "chain $chain clock $clock scan_in\[$chain\] scan_out\[$chain\] length [llength $cells]"
  foreach inst $cells {
    puts $file "  [string map {\\ {}} [$inst getName]]"
  }
  puts "scan: chain $chain on $clock, [llength $cells] flip-flops"
}
close $file
