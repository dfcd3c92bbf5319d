set update_inputs [get_ports update_*]

set_input_delay {*}$core_clock -max $update_budget $update_inputs
set_input_delay {*}$core_clock -min 0 $update_inputs
