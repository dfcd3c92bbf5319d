source [file join [file dirname [info script]] settings.tcl]

# slow corner, functional mode, extracted wires
read_libraries
read_db $::env(GROUP_DATABASE)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_wire_values
if {![file exists $::env(GROUP_SPEF)]} {
  error "parasitics $::env(GROUP_SPEF) are missing"
}
read_spef $::env(GROUP_SPEF)

# the groups of the next-block loop and its ports, by start and end
set btb_macros [get_cells -hierarchical btb.*macro]
set dir_macros [get_cells -hierarchical dir.*macro]
set checkpoint_macros [get_cells -hierarchical checkpoint.*macro]
set block_register [get_cells select.block_q*]
set groups [list \
  "pred_ready to a target buffer read address" [list -from [get_ports pred_ready] -to [get_pins -of_objects $btb_macros -filter "name =~ raddr_in*"]] \
  "pred_ready to a direction table read address" [list -from [get_ports pred_ready] -to [get_pins -of_objects $dir_macros -filter "name =~ raddr_in*"]] \
  "pred_ready to select.block_q" [list -from [get_ports pred_ready] -to $block_register] \
  "pred_ready to any register" [list -from [get_ports pred_ready]] \
  "to pred_valid" [list -to [get_ports pred_valid]] \
  "to the other fetch outputs" [list -to [get_ports {pred_start* pred_length* pred_taken pred_kind* pred_id* pred_confidence* pred_source*}]] \
  "to select.offer_q" [list -to [get_cells select.offer_q*]] \
  "select.block_q to select.block_q" [list -from $block_register -to $block_register] \
  "checkpoint read to the folded histories" [list -from $checkpoint_macros -to [get_cells hash.*]] \
  "ras.pointer_q to select.block_q" [list -from [get_cells ras.pointer_q*] -to $block_register] \
  "hash.leaving_pair_q to the fold window" [list -from [get_cells hash.leaving_pair_q*]] \
  "target buffer read data to select.block_q" [list -from $btb_macros -to $block_register] \
  "direction read data to select.block_q" [list -from $dir_macros -to $block_register] \
  "select.block_q to a target buffer read address" [list -from $block_register -to [get_pins -of_objects $btb_macros -filter "name =~ raddr_in*"]] \
  "to a macro write input" [list -to [get_pins -of_objects [get_cells -hierarchical *macro] -filter "name =~ w*"]] \
  "ring counters" [list -from [get_cells ring.core_side.counter*] -to [get_cells ring.core_side.counter*]] \
  "redirect inputs" [list -from [get_ports redirect_*]] \
  "update inputs" [list -from [get_ports update_*]] \
]

proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[lindex $cells end] ne $cell} {
      lappend cells $cell
    }
  }
  return [lrange $cells 1 end-1]
}

set report [open $::env(GROUP_OUT) w]
puts $report "# worst setup path of each group, slow corner, functional mode, [file tail $::env(GROUP_SPEF)]"
puts $report [format "%-48s %9s %6s %6s  %s" group slack cells slvt "start -> end"]
foreach {name selection} $groups {
  set paths [find_timing_paths {*}$selection -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    error "group $name has no path"
  }
  set path [lindex $paths 0]
  set cells [path_cells $path]
  set slvt 0
  foreach cell $cells {
    if {[string match *_SL [get_property [get_cells $cell] ref_name]]} {
      incr slvt
    }
  }
  puts $report [format "%-48s %9.1f %6d %6d  %s -> %s" $name [get_property $path slack] \
    [llength $cells] $slvt [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# the worst endpoints, and the full paths of the worst three groups
puts $report "\n# worst 30 endpoints"
foreach path [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
  puts $report [format "%9.1f  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
