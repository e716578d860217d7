# Top layout picture

# Read the layout as DEF
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(TILE_LEF)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Show cells, tiles, pins and the M7 straps, without M8 and M9
save_image -resolution 0.12 \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  -display_option {Layers/V7 false} \
  -display_option {Layers/V8 false} \
  -display_option {Tracks/Pref false} \
  $::env(IMAGE_PNG)
