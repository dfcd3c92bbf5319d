source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

read_corner_libraries
read_db $::env(PORTS_DATABASE)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(PORTS_SDC)
set_wire_values
foreach corner {slow fast} {
  read_spef -corner $corner $::env(PORTS_SPEF)
}

# worst setup at the slow corner and hold at both, from each interface that the ECO changes
foreach interface {update redirect} {
  set ports [get_ports ${interface}_*]
  foreach {side scene} {max slow min slow min fast} {
    set paths [find_timing_paths -from $ports -path_delay $side -scenes $scene -group_path_count 1]
    set path [lindex $paths 0]
    puts [format "%s %s %s: slack %.1f ps at %s" $interface [expr {$side eq "max" ? "setup" : "hold"}] $scene \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  report_checks -path_delay max -scenes slow -from $ports
}
