# Top port budgets, functional

# stream
set_input_delay {*}$core_outside -max 320 [get_ports {stream_valid stream_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {stream_valid stream_data*}]
set_output_delay {*}$core_outside -max 355 [get_ports stream_ready]
set_output_delay {*}$core_outside -min 0 [get_ports stream_ready]

# drain
set_output_delay {*}$core_outside -max 285 [get_ports drain_*]
set_output_delay {*}$core_outside -min 0 [get_ports drain_*]

# register port
set_input_delay {*}$cfg_outside -max 2250 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$cfg_outside -max 2250 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {reg_ack reg_rdata*}]

# Give scan ports half of the period. Chains 0 to 14 hold core_clk flops
# and chain 15 the cfg_clk flops.
set core_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.5 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$cfg_outside -max [expr {0.5 * $cfg_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_outside -max [expr {0.5 * $cfg_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[15]}]
