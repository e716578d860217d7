# Session and libraries
set_thread_count $::env(NUM_CORES)

# slow corner for setup, fast corner for hold
define_corners ss ff
foreach file $::env(SS_LIB_FILES) {
  read_liberty -corner ss $file
}
foreach file $::env(FF_LIB_FILES) {
  read_liberty -corner ff $file
}
