# ============================================================================
# handoff.tcl    abstract, parasitics and netlists of spi4rx
# ============================================================================

source flow/settings.tcl
set_thread_count [expr {min($threads, 4)}]

read_db $build/6_final.odb
set handoff $build/handoff
file mkdir $handoff

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $handoff/$design.lef

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/$design.spef
file delete $design.totCap

# ----------------------------------------------------------------------------
# Netlists and constraints
# ----------------------------------------------------------------------------

file copy -force $build/6_final.v $handoff/$design.v
file copy -force $build/6_final_pg.v $handoff/${design}_pg.v
foreach sdc [glob constraints/*.sdc] {
    file copy -force $sdc $handoff/
}
