# ============================================================================
# cell_area.tcl    cell area of a spi4rx database by class
# ============================================================================

source flow/settings.tcl

read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Classes by the names that each step gives its cells, first match wins
set classes {
    {macros          {}}
    {fill            {FILLER_*}}
    {taps            {TAP_*}}
    {diodes          {ANTENNA_*}}
    {clock_delay     {*_delay[0-9]* *_route_delay[0-9]*}}
    {clock_tree      {*_leaf_* *_root_* *_fanout_[0-9]* core_clk_* *.gate_split* line_clk_root clkbuf_* clkload*}}
    {port_buffers    {input[0-9]* output[0-9]* scan_en_buffer test_mode_buffer *_test_mode sram_read_buffer*}}
    {fanout_trees    {fanout_buffer*}}
    {hold_buffers    {hold[0-9]*}}
    {repair_buffers  {wire[0-9]* load_slew[0-9]* max_cap[0-9]* max_length[0-9]* rebuffer[0-9]* split[0-9]* buffer[0-9]* rsz_*}}
    {ties            {}}
    {synthesized     {*}}
}

set area  [dict create]
set count [dict create]
foreach entry $classes {
    dict set area [lindex $entry 0] 0.0
    dict set count [lindex $entry 0] 0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
        set class macros
    } elseif {[$master getName] eq $tie_cell} {
        set class ties
    } else {
        foreach entry $classes {
            lassign $entry class patterns
            set found 0
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set found 1
                    break
                }
            }
            if {$found} {
                break
            }
        }
    }
    dict set area $class [expr {[dict get $area $class] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict incr count $class
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set logic 0.0
foreach class [dict keys $area] {
    if {$class ni {macros fill taps}} {
        set logic [expr {$logic + [dict get $area $class]}]
    }
}
puts [format "%-16s %8s %12s %7s" class cells "area um2" share]
foreach class [dict keys $area] {
    set share [expr {$class in {macros fill taps} || $logic == 0 ? "" : [format "%.1f%%" [expr {100.0 * [dict get $area $class] / $logic}]]}]
    puts [format "%-16s %8d %12.0f %7s" $class [dict get $count $class] [dict get $area $class] $share]
}
puts [format "%-16s %8s %12.0f" cell_area "" $logic]
