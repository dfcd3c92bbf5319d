set redirect_inputs [get_ports redirect_*]

set_input_delay {*}$core_clock -max $redirect_budget $redirect_inputs
set_input_delay {*}$core_clock -min 0 $redirect_inputs
