set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# the block as a cell of a wrapper, from its abstract and timing model
if {$::env(TIMING_SIDE) eq "model"} {
  read_lef $::env(TIMING_LEF)
  foreach lib [concat $::env(TIMING_LIBS) $::env(TIMING_MODEL)] {
    read_liberty $lib
  }
  read_verilog $::env(TIMING_NETLIST)
  link_design $::env(TIMING_TOP)
  read_sdc $::env(TIMING_SDC)
}

# the routed block, flat
if {$::env(TIMING_SIDE) eq "flat"} {
  foreach name {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
    read_lef $platform/lef/$name.lef
  }
  foreach lib [concat $::env(TIMING_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  read_def $::env(TIMING_DEF)
  read_sdc $::env(TIMING_SDC)
  read_spef $::env(TIMING_SPEF)
}
report_worst_slack -max
report_worst_slack -min

proc ps {value} {
  if {abs($value) > 1e20} {
    return "-"
  }
  format %.2f $value
}

# worst path of one side through a port: its data arrival at the end, and whether a register file ends or
# starts it
proc port_path {port side} {
  set from [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $from $port -path_delay $side]
  if {[llength $paths] == 0} {
    return {- 0}
  }
  set path [lindex $paths 0]
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  set macro 0
  foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
    set cells [get_cells -quiet -of_objects $pin]
    if {[llength $cells] && [string match fakeregfile_* [get_property [lindex $cells 0] ref_name]]} {
      set macro 1
    }
  }
  list [ps $arrival] $macro
}

set out [open $::env(TIMING_OUT) w]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set names [lmap object [get_ports *] {get_full_name $object}]
foreach port [lsort -dictionary $names] {
  if {$port in $clock_ports} {
    continue
  }
  set object [get_ports $port]
  set direction [get_property $object direction]
  if {$direction ni {input output}} {
    continue
  }
  lassign [port_path $object max] late late_macro
  lassign [port_path $object min] early early_macro
  if {$direction eq "input"} {
    set late -
    set early -
  }
  puts $out [join [list port $port $direction [ps [get_property $object slack_max]] [ps [get_property $object slack_min]] \
    $late $early [expr {$late_macro || $early_macro}]] "\t"]
}

# insertion delay, without derates, since the model gives it so
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach clock [lmap object [all_clocks] {get_full_name $object}] {
  if {$::env(TIMING_SIDE) eq "model"} {
    with_output_to_variable text [list report_clock_latency -include_internal_latency -clock $clock -digits 2]
  } else {
    with_output_to_variable text [list report_clock_latency -clock $clock -digits 2]
  }
  if {![regexp {rise -> rise.*?\n\s*(-?[\d.]+)\s+(-?[\d.]+) latency\n} $text match early late]} {
    error "no latency of $clock in:\n$text"
  }
  puts $out [join [list clock $clock $early $late] "\t"]
}
close $out
