# CLOCK PIN
# The clock enters on M7 at the southwest corner, on the south edge and on an M7 track, so that
# its wire runs straight north over the SW partition. Off its track the pin has no access point
# (DRT-0074).
place_pin -pin_name clk -layer M7 -location {0.976 0.042} -pin_size {0.032 0.084}
