# Layout picture

# Read the layout as DEF
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(IMAGE_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Show cells, blocks, pins and the straps up to M7, without M8 and M9,
# at a resolution that keeps the picture small
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  -display_option {Layers/V7 false} \
  -display_option {Layers/V8 false} \
  -display_option {Tracks/Pref false} \
  $::env(IMAGE_PNG)
