# Top, constraints for the flow
set core_period 714
set cfg_period 5000

# Leave scan_en free, unlike the functional mode. A clock gate whose test
# enable is held at 1 passes no edge in the timer, and the shift paths need
# hold repair too.
source [file join [file dirname [info script]] wga_top.clocks.sdc]
source [file join [file dirname [info script]] wga_top.budgets.sdc]

# Cut setup from scan_en here, in the flow alone, and keep its hold checks so
# that the shift paths get hold repair. scan_en is 0 in every functional run
# of the testbench and only changes in shift, where sign-off times it against
# the 10 ns period. Timed at the functional period, its tree to the far tiles'
# clock gates cannot meet half a cycle and would only draw repair.
set_false_path -setup -from [get_ports scan_en]

# Cut setup into the tiles' scan inputs for the same reason, and keep hold.
# They are reached only in shift, from the west tile's lockup latch half a
# cycle earlier or from a scan_in port, and sign-off times them there.
set_false_path -setup -to [get_pins u_tile_*/scan_in*]
