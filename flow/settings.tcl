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

# slow and fast corners, with the register files' typical view in both
proc read_corner_libraries {} {
  define_corners slow fast
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
  }
}

# setup and hold at each corner, in ps
proc report_corner_slack {} {
  foreach scene [sta::scenes] {
    set figures {}
    foreach side {max min} {
      lappend figures [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
      lappend figures [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
    }
    puts [format "slack %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" [$scene name] {*}$figures]
  }
}

# The tool layer may add its own commands at named points of the flow.
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
proc run_hook {name args} {
  if {[info procs ::hook_$name] ne ""} {
    ::hook_$name {*}$args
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

# clock tree
# Clock wires are estimated on M5 (19 ohm/um against the platform's 51), since the tree's trunks run on M4
# to M7. The skew bound includes the tree builder's reserve for routing.
set clock_wire_layer M5
set clock_max_skew 40
set regfile_clock_buffer BUFx12f_ASAP7_75t_R
set regfiles_per_feed 4

# timing repair after the tree
set setup_margin 20
set hold_margin 10

# routing
# Signals stay off M1, where the cells have their pins. A trial global route of the clocked design on M1 to
# M7 put 6% of the M1 tracks to use and left as much overflow as M2 to M7, with 6 ps less setup slack.
set route_signal_layers M2-M7
set route_layer_adjustment 0.25
set filler_cells [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]

# cells that repairs may not take: the platform's weakest sizes, which synthesis leaves out as well
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7*}
