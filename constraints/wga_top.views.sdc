# Top, constraints for the timing views
set core_period 714
set cfg_period 5000

# scan_en is left free, so that the views hold the arcs of both modes. Port
# delays and loads are not set: the views are written without them.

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

# Drive every input but the clocks. A driving cell on a clock port would
# count into every arc of the view.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# Bound the asynchronous resets as the functional mode does. The crossings
# between the clocks are left out: no path from a port meets them, and the
# view leaves out exceptions with -to.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# Hold the top hidden value that each tile forwards at 0, as the tile
# drives it. Those outputs have no arc in the tile's view.
set forwarded_zero {}
foreach pin [get_pins -quiet u_tile_r*_c*/h_out*] {
  if {[regexp {\[(\d+)\]$} [get_full_name $pin] -> bit] && $bit >= 48} {
    lappend forwarded_zero $pin
  }
}
set_case_analysis 0 $forwarded_zero
