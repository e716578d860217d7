# Top clocks, crossings and resets

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 150 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Bound every crossing between the clocks to one core period, without hold
# checks. The request and acknowledge levels cross through two-flop
# synchronizers, and the request bus and the read data are held steady in
# their registers while a synchronized level follows them.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# Bound the asynchronous resets to one core period on their way to the
# reset synchronizers, without hold checks. cfg_rst_n reaches a synchronizer
# in each clock domain.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# Find the top hidden value that each tile forwards
set forwarded_zero {}
foreach pin [get_pins -quiet u_tile_r*_c*/h_out*] {
  if {[regexp {\[(\d+)\]$} [get_full_name $pin] -> bit] && $bit >= 48} {
    lappend forwarded_zero $pin
  }
}

# Hold those outputs at 0, as the tile drives them. They have no arc in the
# tile's timing view, so the east tile's inputs would otherwise stand
# unconstrained.
set_case_analysis 0 $forwarded_zero

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]
