# Top, constraints for the flow
set core_period 714
set cfg_period 5000

# Leave scan_en free, unlike the functional mode. A clock gate whose test
# enable is held at 1 passes no edge in the timer, and the shift paths need
# hold repair too.
source [file join [file dirname [info script]] wga_top.clocks.sdc]
source [file join [file dirname [info script]] wga_top.budgets.sdc]
