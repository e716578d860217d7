# Top, functional mode
set core_period 714
set cfg_period 5000

# Hold scan_en at 0, as the functional mode does.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] wga_top.clocks.sdc]
source [file join [file dirname [info script]] wga_top.budgets.sdc]

# Cut the paths into scan inputs, of the top's own scan flops and of the
# tiles. scan_en is 0 here, so no scan input is selected, but the scan
# flops' Liberty keeps its SI checks unconditional.
# The testbench checks that scan_en stays 0 in every functional run.
set_false_path -from [get_ports scan_in*]
set scan_pins [concat [get_pins -quiet -hierarchical */SI] [get_pins -quiet u_tile_*/scan_in*]]
if {[llength $scan_pins]} {
  set_false_path -to $scan_pins
}

# Cut the paths to scan_out, which only shifts while scan_en is 1.
set_false_path -to [get_ports scan_out*]
