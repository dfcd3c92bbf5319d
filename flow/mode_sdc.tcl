source [file join [file dirname [info script]] settings.tcl]

read_corner_libraries
read_db $::env(SDC_DATABASE)

# the port budgets follow the built tree, as in the final stage
set ::SIGNOFF_MODE $::env(SDC_MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC_CONSTRAINTS)
set_wire_values

write_sdc $::env(SDC_OUT)

# The writer binds every driving cell to the slow corner's library, which a session at another corner does
# not hold, so the binding is dropped and the cell is found in whichever corner is read.
set file [open $::env(SDC_OUT)]
set text [read $file]
close $file
set file [open $::env(SDC_OUT) w]
puts -nonewline $file [regsub -all {(set_driving_cell) -library \S+ } $text {\1 }]
close $file
