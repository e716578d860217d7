# Top, scan shift mode
set core_period 10000
set cfg_period 10000

# Leave scan_en free, so that its own paths to every scan enable and clock
# gate are timed. A case value of 1 would also stop the clock gates passing
# any edge in the timer.
source [file join [file dirname [info script]] wga_top.clocks.sdc]

# Give every port half of the period.
set core_inputs [get_ports {stream_valid stream_data* scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {stream_ready drain_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set cfg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[15]}]
set cfg_outputs [get_ports {reg_ack reg_rdata* scan_out[15]}]
set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max [expr {0.5 * $core_period}] $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$cfg_outside -max [expr {0.5 * $cfg_period}] $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max [expr {0.5 * $cfg_period}] $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs
