# Tile, functional mode
set core_period 714

# Hold scan_en at 0, as the functional mode does.
set_case_analysis 0 [get_ports scan_en]

# Drive core_clk like every other input. The flow's own constraints, from
# which the timing views are written, leave it undriven.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports core_clk]

source [file join [file dirname [info script]] wga_tile.ports.sdc]

# scan ports
set_input_delay {*}$outside -max $port_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min -40 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $port_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Cut the paths into scan inputs. scan_en is 0 here, so no scan input is
# selected, but the scan flops' Liberty keeps its SI checks unconditional.
# The testbench checks that scan_en stays 0 in every functional run.
set scan_pins [get_pins -quiet -hierarchical */SI]
if {[llength $scan_pins]} {
  set_false_path -to $scan_pins
}

# Cut the paths out of the lockup latches to scan_out, which only shifts
# while scan_en is 1.
set_false_path -to [get_ports scan_out*]
