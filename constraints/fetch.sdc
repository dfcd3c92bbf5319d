set fetch_outputs [get_ports {pred_valid pred_start* pred_length* pred_taken pred_kind* pred_id* pred_confidence* pred_source*}]

set_input_delay {*}$core_clock -max $fetch_budget [get_ports pred_ready]
set_input_delay {*}$core_clock -min 0 [get_ports pred_ready]

set_output_delay {*}$core_clock -max $fetch_budget $fetch_outputs
set_output_delay {*}$core_clock -min 0 $fetch_outputs
