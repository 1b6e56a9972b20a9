# ============================================================================
# route.tcl    detailed routing of spi4rx
# ============================================================================

source flow/settings.tcl
source flow/procedures.tcl
set_thread_count $threads

read_db $build/6_1_grt.odb
set block [ord::get_db_block]

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock met3-$max_signal_layer
set_placement_padding -masters $tie_cell -left 1 -right 1

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# Runs the router, held to met1 to met4 by set_routing_layers, and returns
# its last count of violations. The report file
# lists at most 10,000 markers of each type, so the count is taken from the
# router's own log.
proc route_detailed {} {
    global build
    utl::teeStringBegin
    detailed_route -output_drc $build/reports/6_2_route_drc.rpt -drc_report_iter_step 10 -verbose 1
    set log [utl::teeStringEnd]
    set counts [regexp -all -inline {Number of violations = (\d+)} $log]
    if {![llength $counts]} {
        error "the detailed router's log gives no count of violations"
    }
    return [lindex $counts end]
}

set violations [route_detailed]

# Longer wires on the lower layers can break the antenna rules that held at
# global route. Each round of repair costs another detailed route, and on
# detailed routes the repair takes one iteration a round.
check_antennas
for {set round 1} {$round <= 3 && [ant::antenna_violation_count] > 0} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30
    check_placement -verbose
    global_connect
    set violations [route_detailed]
    check_antennas
}
check_antennas -report_file $build/reports/6_2_route_antennas.txt
check_supplies

# ----------------------------------------------------------------------------
# Report and checkpoint
# ----------------------------------------------------------------------------

set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
        incr diodes
    }
}

set report [open $build/reports/6_2_route.txt w]
puts $report [format "%-20s %d" drc_violations $violations]
puts $report [format "%-20s %d" antenna_violations [ant::antenna_violation_count]]
puts $report [format "%-20s %d" diodes $diodes]
close $report

report_design_area
write_db $build/6_2_route.odb
