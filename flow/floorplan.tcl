source [file join [file dirname [info script]] settings.tcl]
set plan $::env(LAYOUT_PLAN)
set out $::env(LAYOUT_OUT)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries
read_verilog $::env(LAYOUT_NETLIST)
link_design $design
set_wire_values

# outline, rows and tracks
source $plan/outline.tcl
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# macros and keep-outs
source $plan/macros.tcl
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
source $plan/keepouts.tcl

# scan flip-flops, ahead of the constraints so that these name the new cells
source $flow_dir/scan_swap.tcl
read_sdc $::env(LAYOUT_SDC)

# taps, endcaps and ties
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo
foreach tie $tie_cells {
  insert_tiecells $tie
}

# power grid
source $flow_dir/power_grid.tcl
pdngen
global_connect
check_supply_pins
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# pins
source $plan/pins.tcl

# results
report_design_area
file mkdir $out
write_db $out/$design.odb
write_def $out/$design.def
