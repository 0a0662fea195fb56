source [file join [file dirname [info script]] stage_common.tcl]

# Extraction drops the router's patches from the session's database, so it
# runs in a session of its own and leaves only the SPEF.
read_db $::env(IN)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT)
