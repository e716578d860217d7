# Design settings
set_dont_use $::env(DONT_USE_CELLS)

# wire values
source $::env(PLATFORM_DIR)/setRC.tcl

# routing layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

read_sdc $::env(SDC_FILE)
