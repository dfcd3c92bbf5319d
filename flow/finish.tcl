source [file join [file dirname [info script]] settings.tcl]
set out $::env(LAYOUT_OUT)
file mkdir $out

read_corner_libraries
read_db $::env(LAYOUT_ROUTED)

# the functional mode, as the core's timing run reads it
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_wire_values

# checks of the routed design
check_placement
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS
detailed_route -check_only -output_drc $out/violations.txt

# database, netlist, constraints and abstract, before extraction
write_db $out/$design.odb
write_def $out/$design.def
write_verilog -remove_cells [concat [list $tap_cell] $filler_cells] $out/$design.v
write_sdc $out/$design.sdc
write_abstract_lef -bloat_occupied_layers $out/$design.lef

# parasitics, one set of rules for both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$design.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/$design.spef
}

# timing on extracted wires
report_corner_slack
foreach scene {slow fast} {
  report_clock_latency -scenes $scene
  report_clock_skew -scenes $scene
}
report_clock_skew -hold -scenes fast
report_check_types -violators -max_slew -max_capacitance -max_fanout > $out/limits.txt
report_checks -path_delay max -scenes slow -group_path_count 5 > $out/paths_setup.txt
report_checks -path_delay min -scenes slow -group_path_count 5 > $out/paths_hold_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 5 > $out/paths_hold_fast.txt
report_design_area
