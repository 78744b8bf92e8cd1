# After the tree: registers on a branch buffer's net onto its nearest leaf, leaf buffers far from
# their branch buffer onto a buffer of their own beside it (clock_reach.tcl), the gated branch
# delayed to the register tree's mean arrival, then the steps that both levels share.
source $::env(PROJECT_ROOT)/flow/lib/clock_reach.tcl
clock_reach::lift_registers
clock_reach::run $::env(CLOCK_REACH) 50
source $::env(PROJECT_ROOT)/flow/lib/gated_balance.tcl
source $::env(PROJECT_ROOT)/flow/lib/post_cts.tcl
