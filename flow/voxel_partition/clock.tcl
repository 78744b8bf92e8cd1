# The platform estimates clock wires at 51 ohm/um, as on M2. The tree is routed on M5 and up,
# where a wire has 19 ohm/um, so the stock estimate would overbuild it.
set_wire_rc -clock -layer M5

source $::env(PROJECT_ROOT)/flow/lib/sram_clock.tcl
