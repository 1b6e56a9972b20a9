# ============================================================================
# finish.tcl    fill, final checks and netlists of spi4rx
# ============================================================================

source flow/settings.tcl
source flow/procedures.tcl
set_thread_count $threads

read_db $build/6_3_eco.odb

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Decap cells take every gap of three sites or more. Above li1 they hold
# only the met1 rails, which lie on the grid's own rails, so the routed
# wires keep their spacing.
set decap_cells {
    sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4  sky130_fd_sc_hd__decap_3
}
set fill_cells {sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
filler_placement [concat $decap_cells $fill_cells]

# ----------------------------------------------------------------------------
# Final checks
# ----------------------------------------------------------------------------

check_placement -verbose
global_connect
check_supplies
check_antennas -report_file $build/reports/6_final_antennas.txt
report_design_area

# ----------------------------------------------------------------------------
# Database, DEF and netlists
# ----------------------------------------------------------------------------

# The edge strips' partial blockages served global placement only, and a
# soft blockage with a density is a DEF that OpenROAD's own reader refuses
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft]} {
        $blockage setMaxDensity 0
    }
}

write_db  $build/6_final.odb
write_def $build/6_final.def

# The plain netlist leaves out the cells without signal pins. The
# power-pin netlist keeps them all, with their supplies, for LVS at the top.
set physical_cells [concat $decap_cells $fill_cells $tap_cell]
write_verilog -remove_cells $physical_cells $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v
