read_db $::env(HANDOFF_DB)

define_process_corner -ext_model_index $::env(HANDOFF_RC_CORNER) X
extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)
write_spef $::env(HANDOFF_SPEF_OUT)
