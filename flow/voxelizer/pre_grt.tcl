# PRE_GLOBAL_ROUTE_TCL of the top.
# The stock repair after global routing stopped in its hold pass on a buffer that its setup pass
# had just removed (DRT-9419, "Inst place5935 not found in insts_set_", route 4), so route 4 went
# without that repair and reached sign-off with 145 slew faults and hold misses. The setup pass
# here keeps every buffer, and the rest of the repair is the stock one.
set ::env(SKIP_BUFFER_REMOVAL) 1
