set design callander_bpu
set platform $::env(PLATFORM_DIR)
set flow_dir [file dirname [file normalize [info script]]]

# views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} {string cat $platform/lef/asap7sc7p5t_28_ $vt _1x_220121a.lef}]
set macro_lefs [lmap name {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {string cat $platform/lef/ $name .lef}]

proc read_libraries {} {
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

# wires
# the platform gives M8 no resistance, which stops the drop analysis, so it takes the extraction rules' value
# and M7's capacitance
proc set_wire_values {} {
  source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
}

# every supply pin on its net, after global_connect
proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pin [$inst getITerms] {
      if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are on no net"
  }
}

# floorplan
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set tie_cells {TIELOx1_ASAP7_75t_R/L TIEHIx1_ASAP7_75t_R/H}
set macro_row_halo 2.0
set signal_layers M1-M7
set clock_layers M4-M7
set pin_layers_horizontal M4
set pin_layers_vertical M5

# placement
set place_density 0.60

# cells that repairs may not take: the platform's weakest sizes, which synthesis leaves out as well
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7*}
