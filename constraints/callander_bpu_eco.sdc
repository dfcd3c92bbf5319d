source [file join [file dirname [info script]] callander_bpu.sdc]

# Each budget below replaces the base's -max on the same clock and keeps its -min, so the base's files stay
# as they are and no other budget moves.

# redirect after the ECO
set_input_delay {*}$core_clock -max 685 $redirect_inputs

# update after the ECO
set_input_delay {*}$core_clock -max 625 $update_inputs
