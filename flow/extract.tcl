# ============================================================================
# extract.tcl    parasitics of a routed spi4rx database
# ============================================================================

source flow/settings.tcl
set_thread_count $threads

read_db $::env(DESIGN_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
