# chains 0 to 7 shift on clk, chain 8 on ring_clk
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay {*}$core_clock -max 500 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 500 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs

set_input_delay {*}$ring_clock -max 500 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_clock -max 500 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[8]}]

# scan_en also switches chain 8, which shifts on ring_clk
# Only the shift mode times it against ring_clk. The flow and synthesis leave it out, since its margin there
# is wide and the extra clock moved synthesis by 81 cells.
if {$sdc_mode eq "shift"} {
  set_input_delay {*}$ring_clock -max 500 -add_delay [get_ports scan_en]
  set_input_delay {*}$ring_clock -min 0 -add_delay [get_ports scan_en]
}
