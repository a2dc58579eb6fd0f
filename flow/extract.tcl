source flow/stage.tcl

# Extraction runs in a session of its own, because extract_parasitics drops
# the router's patches from the database that a later route would build on.
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
