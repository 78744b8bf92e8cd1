# After the tree: the gated branch delayed to the register tree's mean arrival, then the
# steps that both levels share.
source $::env(PROJECT_ROOT)/flow/lib/gated_balance.tcl
source $::env(PROJECT_ROOT)/flow/lib/post_cts.tcl
