# Tile clock and data ports

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set data_inputs [get_ports {rst_in g_in* h_in* ctl_in* drain_in*}]
set data_outputs [get_ports {rst_out g_out* h_out* ctl_out* drain_out*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {scan_en scan_in*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 5 [all_outputs]

# data ports, registered on both sides
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set port_budget [expr {0.5 * $core_period}]
set_input_delay {*}$outside -max $port_budget $data_inputs
set_output_delay {*}$outside -max $port_budget $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# Let inputs change 40 ps before the mean clock edge, so that hold at the
# boundary registers holds whatever the west neighbour's clock arrival.
set_input_delay {*}$outside -min -40 $data_inputs
