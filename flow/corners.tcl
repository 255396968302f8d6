# Both corners for the stages after placement: slow for setup, fast for hold
define_corners slow fast
foreach lib $::env(SEG_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(SEG_FAST_LIBS) {
  read_liberty -corner fast $lib
}

# The libraries are in, so the common setup reads none of its own.
set ::env(SEG_SLOW_LIBS) {}
source flow/setup.tcl
