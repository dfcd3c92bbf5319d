source [file join [file dirname [info script]] settings.tcl]
set out $::env(LAYOUT_OUT)
file mkdir $out

read_libraries
read_db $::env(LAYOUT_FLOORPLAN)
read_sdc $::env(LAYOUT_SDC)
set_wire_values
set_dont_use $dont_use_cells

# global placement, with the input registers held beside their pins and each channel capped at its planned
# occupancy, which keeps the rest of its rows for the hold buffers; the caps come off before legalization,
# since a cap over a channel's endcaps fails the placement check
source $flow_dir/port_registers.tcl
source $::env(LAYOUT_PLAN)/channels.tcl
set caps [lmap channel $channels {create_blockage -region $channel -max_density $channel_density}]
global_placement -timing_driven -routability_driven -density $place_density
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach cap $caps {
  odb::dbBlockage_destroy $cap
}

# scan chains by place, then the global placement as CI reads it
source $flow_dir/scan_stitch.tcl
write_def $out/${design}_global.def

# repair and legalize
estimate_parasitics -placement
repair_design
foreach tie $tie_cells {
  repair_tie_fanout $tie
}
detailed_placement
global_connect
check_supply_pins
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# reports at the slow corner
estimate_parasitics -placement
report_design_area
report_wns
report_tns
report_worst_slack
report_checks -path_delay max -group_path_count 5 > $out/paths.txt

# density of the channels between macros, of which the hold buffers will take a share
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc overlap {box x1 y1 x2 y2} {
  lassign $box a1 b1 a2 b2
  return [expr {max(0.0, min($a2, $x2) - max($a1, $x1)) * max(0.0, min($b2, $y2) - max($b1, $y1))}]
}
foreach channel $channels {
  set box [lmap value $channel {expr {$value * $micron}}]
  set rows 0.0
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    set rows [expr {$rows + [overlap $box [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]}]
  }
  set cells 0.0
  foreach inst [$block getInsts] {
    set bounds [$inst getBBox]
    if {![$inst isBlock] && [$bounds xMax] > [lindex $box 0] && [$bounds xMin] < [lindex $box 2]} {
      set cells [expr {$cells + [overlap $box [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]}]
    }
  }
  puts [format "channel %s: density %.1f%%" $channel [expr {$rows > 0 ? 100.0 * $cells / $rows : 0.0}]]
}
write_def $out/$design.def
write_verilog -remove_cells [list $tap_cell] $out/$design.v

# every endpoint constrained, else no database for the next stage
if {![check_setup -unconstrained_endpoints]} {
  check_setup -unconstrained_endpoints -verbose > $out/unconstrained.txt
  error "unconstrained endpoints, listed in $out/unconstrained.txt"
}
write_db $out/$design.odb
