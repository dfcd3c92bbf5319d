add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells: rails, the platform's M5 and M6 straps, and M7 and M8 above them
# The M8 straps are the block's supply pins. They take no signal track, so they stand every 5.4 um and
# reach the north and south edge rows, which keeps the M7 straps' share of the drop near 1 mV.
define_pdn_grid -name core -voltage_domains CORE -pins M8
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 0.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default V6 arrays stand 34 nm apart, and the rules want 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}

# register files on a grid of their own: the checkpoint's, and any that the plan adds
set own_grid_cells {fakeregfile_32x46}
if {[file exists $::env(LAYOUT_PLAN)/grid.tcl]} {
  source $::env(LAYOUT_PLAN)/grid.tcl
}
set shared_grid_cells [lmap cell {fakeregfile_128x64 fakeregfile_64x64} {
  if {$cell in $own_grid_cells} continue
  set cell
}]

# target buffer, direction and side lookup register files
# M5 straps at 2.16 um over each one onto its M4 rails, clear of the pin edge. The halo keeps the core
# straps off the pin edges, and reaches less far up and down so that the rails next to the macro rows
# still meet a strap.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $shared_grid_cells \
  -halo {2.0 1.0 2.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# checkpoint register files
# Each one draws about 7.5 mA a rail on a 6 um wide footprint. Under the core grid alone that current
# crossed six two-cut M5 to M6 vias and then ran sideways on M6 to an M7 strap beside the macro, so these
# get their own M6 straps at 2.16 um and M7 straps down from the supply pins.
define_pdn_grid -name checkpoint -voltage_domains CORE -macro -cells $own_grid_cells -halo {2.0 1.0 2.0 1.0}
add_pdn_stripe -grid checkpoint -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid checkpoint -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid checkpoint -layer M7 -width 0.544 -spacing 1.0 -pitch 3.2 -offset 0.4
add_pdn_connect -grid checkpoint -layers {M4 M5}
add_pdn_connect -grid checkpoint -layers {M5 M6}
add_pdn_connect -grid checkpoint -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid checkpoint -layers {M7 M8}
