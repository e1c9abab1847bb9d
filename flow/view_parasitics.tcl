# Parasitics of one corner

set_thread_count $::env(THREADS)
read_db $::env(RESULTS_DIR)/final.odb

# Extract with the corner's model of the kit's rules
define_process_corner -ext_model_index $::env(VIEW_RC_MODEL) X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)
puts "views: wrote $::env(VIEW_SPEF), model $::env(VIEW_RC_MODEL) of the extraction rules"
