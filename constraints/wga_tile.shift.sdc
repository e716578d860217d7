# Tile, scan shift mode
set core_period 10000

# Drive core_clk like every other input. The flow's own constraints, from
# which the timing views are written, leave it undriven.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports core_clk]

# Leave scan_en free, so that its own paths to every scan enable and clock
# gate are timed. A case value of 1 would also stop the clock gates passing
# any edge in the timer.
source [file join [file dirname [info script]] wga_tile.ports.sdc]

# scan_en
set_input_delay {*}$outside -max $port_budget [get_ports scan_en]
set_input_delay {*}$outside -min -40 [get_ports scan_en]

# Budget the chains between tiles as half-cycle paths. Each lockup latch
# launches scan_out on the falling edge, which leaves half the cycle to the
# first scan flop of the east neighbour, shared evenly by the two tiles.
set_output_delay {*}$outside -max [expr {0.25 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
set_input_delay {*}$outside -max [expr {0.75 * $core_period}] [get_ports scan_in*]
set_input_delay {*}$outside -min -40 [get_ports scan_in*]
