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

# Repeat the M7 straps a whole number of times over the tile pitch, about
# every 5.4 um, and centre a VDD and a VSS strap in the channel west of
# each tile column. Every channel between columns then feeds both rails of
# its rows, and the via stacks stay clear of the tiles' edge pins. The
# offset gives a strap's centre line from the core's edge.
set strap_pitch [expr {$tile_pitch_x / double($dbu) / round($tile_pitch_x / double($dbu) / 5.4)}]
set channel_middle [expr {(($control_east + $tile_x0) / 2.0 - $core_llx) / $dbu}]
foreach net {VDD VSS} side {-1 1} {
  set centre [expr {$channel_middle + $side * $strap_pitch / 4.0}]
  add_pdn_stripe -grid top -layer M7 -nets $net -width 0.544 -pitch $strap_pitch \
    -offset [expr {$centre - floor($centre / $strap_pitch) * $strap_pitch}]
}
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M7 M8}

# Space the V6 cuts of the rail stacks for the deck, as in the tiles' grid
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078

# Space the M8 to M9 cuts for the deck's wire rules
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the tiles' M6 pins to the M7 straps, with V6 cuts spaced for the deck
define_pdn_grid -name tiles -macro -cells {wga_tile} -grid_over_boundary
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen
