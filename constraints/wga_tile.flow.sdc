# Tile, constraints for the flow
set core_period 714

# Leave scan_en free, unlike the functional mode. A clock gate whose test
# enable is held at 1 passes no edge in the timer, and the shift paths need
# hold repair too. core_clk has no driving cell, because the timing views
# are written from this file and it would count into every arc.
source [file join [file dirname [info script]] wga_tile.ports.sdc]

# scan_en
set_input_delay {*}$outside -max $port_budget [get_ports scan_en]
set_input_delay {*}$outside -min -40 [get_ports scan_en]

# Budget the chains between tiles as half-cycle paths, as in shift mode.
set_output_delay {*}$outside -max [expr {0.25 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
set_input_delay {*}$outside -max [expr {0.75 * $core_period}] [get_ports scan_in*]
set_input_delay {*}$outside -min -40 [get_ports scan_in*]
