source [file join [file dirname [info script]] settings.tcl]
if {[info exists ::env(VIEW_HOOKS)]} {
  source $::env(VIEW_HOOKS)
}

# one corner in the session, so that each model takes its own corner's delays
foreach lib [concat $::env(VIEW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(VIEW_DATABASE)
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
run_hook model_timing

set library [file rootname [file tail $::env(VIEW_OUT)]]
write_timing_model -library_name $library -cell_name $design $::env(VIEW_OUT)
report_corner_slack
