# Tile, constraints for the flow
set core_period 714

# Leave scan_en free, unlike the functional mode. A clock gate whose test
# enable is held at 1 passes no edge in the timer, and the shift paths need
# hold repair too. core_clk has no driving cell, because the timing views
# are written from this file and it would count into every arc.
source [file join [file dirname [info script]] wga_tile.ports.sdc]

# Give scan_en a quarter of the period. It only switches in shift mode, at
# 10 ns, and its tree to every scan flop should not bind the lanes' repair.
set_input_delay {*}$outside -max [expr {0.25 * $core_period}] [get_ports scan_en]
set_input_delay {*}$outside -min -40 [get_ports scan_en]

# Budget scan_out as the half-cycle path of shift mode. Give scan_in the
# data ports' budget, since shift runs at 10 ns and only hold binds there.
# Three quarters of this period as input delay leave no room for its hold
# buffers.
set_output_delay {*}$outside -max [expr {0.25 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
set_input_delay {*}$outside -max $port_budget [get_ports scan_in*]
set_input_delay {*}$outside -min -40 [get_ports scan_in*]
