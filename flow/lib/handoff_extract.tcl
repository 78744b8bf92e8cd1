read_db $::env(HANDOFF_ODB)

# The platform's rules hold one corner, so the one extraction serves slow, typical and fast.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
write_spef $::env(HANDOFF_SPEF)

# The extractor leaves a total-capacitance file in the working directory, which is the project root.
file delete $::env(DESIGN_NAME).totCap
