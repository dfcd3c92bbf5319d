# mode
# sign-off sets SIGNOFF_MODE to func or shift, and the flow sets none
set sdc_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set sdc_mode $::SIGNOFF_MODE
}
if {$sdc_mode ni {flow func shift}} {
  error "unknown mode $sdc_mode"
}

source $sdc_dir/clocks.sdc

# scan enable
# The flow leaves scan_en free, so that repair serves shift paths as well as functional ones.
if {$sdc_mode eq "func"} {
  # functional mode holds the scan flip-flops on their data inputs and the clock gates on their enables
  set_case_analysis 0 [get_ports scan_en]
}
# Shift mode leaves scan_en free, so that its own net to every scan and clock-gate enable is timed on the
# scan budget. The functional paths that are then timed again at the shift period are harmless.

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# the register files have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

source $sdc_dir/fetch.sdc
source $sdc_dir/redirect.sdc
source $sdc_dir/update.sdc
source $sdc_dir/ring.sdc
source $sdc_dir/test.sdc
source $sdc_dir/resets.sdc
