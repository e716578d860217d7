# Top power grid

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Draw rails in the strips and channels, and straps on M7 to M9 over the
# whole die. The strips draw all of the top's own current through the M2 to
# M7 stacks, so the M7 straps stand twice as dense as the M8 and M9 ones.
define_pdn_grid -name top -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.16
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}
add_pdn_connect -grid top -layers {M7 M8}

# Space the M8 to M9 cuts for the deck's wire rules
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the tiles' M6 pins to the M7 straps, with V6 cuts spaced for the deck
define_pdn_grid -name tiles -macro -cells {wga_tile} -grid_over_boundary
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen
