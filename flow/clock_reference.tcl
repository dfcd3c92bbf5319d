source [file join [file dirname [info script]] settings.tcl]

# one corner in the session, as for the timing models
foreach lib [concat $::env(REFERENCE_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(REFERENCE_DATABASE)
read_sdc $::env(REFERENCE_SDC)
read_spef $::env(REFERENCE_SPEF)
report_corner_slack

# The budgets count from the register that the constraints chose nearest the mean clock arrival, while the
# timing models count from the clock pins. The reference register's arrival, late for the -max delays and
# early for the -min ones, is what a top that times the block from its models adds to each budget.
set file [open $::env(REFERENCE_SDC)]
set text [read $file]
close $file
set references [dict create]
foreach {match clock pin} [regexp -all -inline {\-clock \[get_clocks \{([^\}]+)\}\] -m(?:ax|in) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  dict lappend references $clock $pin
}
if {[dict size $references] == 0} {
  error "no port delay in $::env(REFERENCE_SDC) has a reference pin"
}

set out [open $::env(REFERENCE_OUT) w]
puts $out "# clock, reference register pin, its late and early clock arrival in ps, from the clock port"
dict for {clock pins} $references {
  set pins [lsort -unique $pins]
  if {[llength $pins] != 1} {
    error "clock $clock has several reference pins: $pins"
  }
  set pin [get_pins [lindex $pins 0]]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  puts $out [format "%s %s %.2f %.2f" $clock [lindex $pins 0] $late $early]
  puts [format "reference of %s: %s, late %.2f ps, early %.2f ps" $clock [lindex $pins 0] $late $early]
}
close $out
