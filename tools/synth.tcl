lassign $argv out_dir ras_depth threads sdc_file
set sources [lrange $argv 4 end]
set top callander_bpu
set kit $::env(PLATFORM_DIR)
set slvt_limit 0.28

# libraries at the slow corner
# the kit cells come first, because the first library sets ps and fF, and the register files last
set_thread_count $threads
read_liberty $::env(SLOW_LIBS)
read_liberty $::env(MACRO_LIBS)
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef [list $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
read_lef [glob $kit/lef/fakeregfile_*.lef]
flow_source $kit/setRC.tcl

# cells
# the platform bars its weakest sizes. Flip-flops are held to DFFHQNx1 to x3, whose scan twins SDFHx1 to x3
# are swapped in after the floorplan, and DFFHQx4 has none. Clock gating stays off, so the only clock gates
# are those that the RTL instantiates.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use {DFFHQx4_* DFFL* DFFASRHQNx1_* DHL* DLL* SDF*}

# registers
# every register of the RTL keeps its name and its polarity, so that sign-off's RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set parameters {}
if {$ras_depth ne ""} {
  set parameters [list -parameter RAS_DEPTH=$ras_depth]
}
read_rtl -top $top {*}$parameters $sources
read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the mean clock arrival at the registers, so the clocks are taken to arrive there at 0.
# Without this the estimate moves inputs earlier and outputs later by the depth of the tree.
set_clock_latency 0 [all_clocks]

synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v

# reports
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 2000 > $out_dir/paths.txt
report_checks -unconstrained -path_count 5 > $out_dir/unconstrained.txt
report_estimate -path_count 4 > $out_dir/estimate.txt

# worst path of each pair of register groups, bits and cell tags folded
proc group_name {pin} {
  regsub -all {\[[0-9]+\]} $pin {[*]} pin
  regsub {\$[^/]*} $pin {} pin
  regsub {/[A-Z]+$} $pin {} pin
  return $pin
}
set seen [dict create]
set worst {}
set paths [open $out_dir/paths.txt]
while {[gets $paths line] >= 0} {
  if {[regexp {^Endpoint (\S+), slack (\S+)} $line -> end slack]} {
    continue
  }
  if {[regexp {^Startpoint (\S+),} $line -> start]} {
    set key [list [group_name $start] [group_name $end]]
    if {![dict exists $seen $key]} {
      dict set seen $key 1
      lappend worst [list $slack {*}$key]
    }
  }
}
close $paths
set report [open $out_dir/worst_paths.txt w]
foreach path [lrange [lsort -real -index 0 $worst] 0 19] {
  puts $report [format "%10.1f  %s -> %s" {*}$path]
}
close $report

# count by kind and threshold
set by_kind [dict create]
set by_vt [dict create RVT 0 LVT 0 SLVT 0 macro 0]
set total 0
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  if {[regexp {^(.+?)(x[0-9p]+(DC)?)?_ASAP7_75t_(R|L|SL)$} $ref -> kind size dc vt]} {
    set vt [dict get {R RVT L LVT SL SLVT} $vt]
  } else {
    set kind $ref
    set vt macro
  }
  dict incr by_kind "$kind $vt"
  dict incr by_vt $vt
  if {$vt ne "macro"} {
    incr total
  }
}
set slvt [expr {double([dict get $by_vt SLVT]) / $total}]

set report [open $out_dir/counts.txt w]
puts $report "ras_depth [expr {$ras_depth eq {} ? {as in the RTL} : $ras_depth}]"
puts $report "standard_cells $total"
puts $report "macros [dict get $by_vt macro]"
foreach vt {RVT LVT SLVT} {
  puts $report [format "%s %d %.1f%%" $vt [dict get $by_vt $vt] [expr {100.0 * [dict get $by_vt $vt] / $total}]]
}
puts $report ""
foreach key [lsort [dict keys $by_kind]] {
  puts $report [format "%-24s %-6s %7d" {*}$key [dict get $by_kind $key]]
}
close $report

if {$slvt > $slvt_limit} {
  error [format "SLVT cells are %.1f%% of the standard cells, over the limit of %.0f%%" [expr {100 * $slvt}] [expr {100 * $slvt_limit}]]
}
