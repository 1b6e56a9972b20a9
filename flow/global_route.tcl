# ============================================================================
# global_route.tcl    global routing and antenna repair of spi4rx
# ============================================================================

source flow/settings.tcl
source flow/procedures.tcl
source flow/clock_balance.tcl
set_thread_count $threads

read_db $build/5_cts.odb
load_corners {ss_100C_1v60 ff_n40C_1v95}

set block [ord::get_db_block]

set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
set_placement_padding -masters $tie_cell -left 1 -right 1
set gates {cg_pack cg_fifo cg_egress cg_lookup cg_stats}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set_grt_layers

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

pin_access

# The router assigns layers net by net, least length per pin first, and an
# edge that finds met3 or met4 full is dropped to the nearest free layer
# below, without a message. The long root nets came last and took met1
# along the SRAM edges (727 um of ungated_root_6_clk in run R4). The
# resistance-aware option assigns the clock nets first, and a critical
# share of 0 keeps it off the signal nets. Beside the SRAMs, where met3 or
# met4 has no free track at all, a few root nets still drop (12 nets and
# 5.8 mm on R4's trees, from 45 nets and 11.6 mm). The incremental routes
# below assign rerouted tree nets after the signals and drop more of them.
utl::teeStringBegin
global_route -congestion_report_file $build/reports/6_1_grt_congestion.rpt -verbose \
    -resistance_aware -critical_nets_percentage 0
set log [utl::teeStringEnd]

# Usage and overflow by layer, from the router's final table
set report [open $build/reports/6_1_grt.txt w]
set table 0
foreach line [split $log \n] {
    if {[string match "*Final congestion report*" $line]} {
        set table 1
    }
    if {$table} {
        puts $report $line
        if {[string match "Total*" $line]} {
            break
        }
    }
}
regexp {Total wirelength: ([0-9.]+) um} $log -> wire_length
puts $report "\nwire length  $wire_length um"
close $report

# ----------------------------------------------------------------------------
# Clock layers
# ----------------------------------------------------------------------------

source flow/tree_layers.tcl
set dbu [$block getDefUnits]
report_tree_layers $build/reports/6_1_grt_clock_layers_first.txt "first route"

# ----------------------------------------------------------------------------
# Balancing with global-route parasitics
# ----------------------------------------------------------------------------

# The routes move the clock arrivals. With global-route parasitics the
# core_clk skew of run G7 was 0.619 ns, with 362 leaves more than 0.45 ns
# early. The leaves are balanced again, to 0.25 ns, and each round's delay
# cells are legalized and routed before the arrivals are read again. The
# margin is for what comes after this point. In run R4 a skew of 0.35 ns
# here read 0.49 ns at the end of the stage, after the repair and the
# diodes on root nets, and 0.62 ns extracted, where the delay cells ahead
# of early leaves read up to 0.07 ns faster than on this estimate.
# Balancing comes before the repair, so that the repair sees the capture
# clocks that the route will have.
proc route_delays {} {
    legalize_cells
    firm_clock_cells
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
}

estimate_parasitics -global_routing
global_route -start_incremental
set delays [balance_leaves 0.25 route_delay route_delays]
legalize_cells
firm_clock_cells
global_route -end_incremental

# The delay cells' odb connections leave nets marked for a new estimate,
# and repair_design stops on them (EST-0104) until a placement estimate
# clears the marks
estimate_parasitics -placement
estimate_parasitics -global_routing
report_arrivals [lindex [sink_arrivals] 0]

# ----------------------------------------------------------------------------
# Repair with global-route parasitics
# ----------------------------------------------------------------------------

# Routed detours put up to 0.77 pF on nets that placement repair had
# buffered for its own estimate, and took setup at ss to -4.19 ns, so slew,
# capacitance, setup and hold are repaired again here, with the changed
# nets routed incrementally. The setup margin covers the error of this
# estimate against extraction (0.233 ns at ss in run R3, 0.336 ns in R4), and the slew and
# capacitance margins the detours that the detailed route adds (76 slew
# violations reached the ECO of run R3 from margins of 20%). The case
# analysis on scan_en and test_mode is lifted for repair_design, as at
# placement.
set_dont_use $repair_dont_use
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
read_constraints constraints/func.sdc
repair_timing -setup -setup_margin $grt_setup_margin -skip_buffering
repair_timing -hold -hold_margin 0.05
unset_case_analysis [get_ports scan_en]
read_constraints constraints/shift.sdc
repair_timing -hold -hold_margin 0.05
read_constraints constraints/func.sdc
legalize_cells
firm_clock_cells
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $build/reports/6_1_grt_incremental_congestion.rpt
estimate_parasitics -global_routing

# Margins held after the repair, for the stage's report
set margins [open $build/reports/6_1_grt.txt a]
foreach mode {func shift} {
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports scan_en]
    }
    read_constraints constraints/$mode.sdc
    foreach corner {ss_100C_1v60 ff_n40C_1v95} {
        puts $margins [format "%-6s %-13s setup %7.3f ns  hold %7.3f ns" $mode $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
}
read_constraints constraints/func.sdc
puts $margins [format "slew violations %d, capacitance violations %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
close $margins

# ----------------------------------------------------------------------------
# SRAM inputs
# ----------------------------------------------------------------------------

source flow/antenna.tcl
set steps [open $build/reports/6_1_grt_antennas_steps.txt w]
puts $steps [format "%-28s %8s %8s %6s %6s" step diodes buffers slew cap]

global_route -start_incremental
set buffers [buffer_sram_inputs 200 300]
legalize_cells
firm_clock_cells
global_route -end_incremental -congestion_report_file $build/reports/6_1_grt_sram_congestion.rpt
puts $steps [format "%-28s %8d %8d" "SRAM inputs buffered" [diode_count] $buffers]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The first repair shows the nets that need more than a few diodes. Those
# lose their diodes and get a buffer beside each protected load instead,
# which mends their slew as well, and the second repair covers the rest.
# Diodes go in with a legalization, which keeps the tie cells' padding.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
puts $steps [format "%-28s %8d" "first repair" [diode_count]]

global_route -start_incremental
set buffers [split_diode_nets 4]
legalize_cells
firm_clock_cells
global_route -end_incremental -congestion_report_file $build/reports/6_1_grt_split_congestion.rpt
puts $steps [format "%-28s %8d %8d" "long nets buffered" [diode_count] $buffers]

repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
puts $steps [format "%-28s %8d" "second repair" [diode_count]]

lassign [repair_after_antennas] slew cap
puts $steps [format "%-28s %8d %8s %6d %6d" "before slew repair" [diode_count] {} $slew $cap]

# Buffers from the slew repair can bring new violations
check_antennas
if {[ant::antenna_violation_count] > 0} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 2 -ratio_margin 30
}

# ----------------------------------------------------------------------------
# Final balancing of core_clk
# ----------------------------------------------------------------------------

# The repair and the diodes after the first balancing move the arrivals,
# so the stage balances core_clk again on its final parasitics. Root nets
# whose loads see more than 0.5 ns of slew are split in parallel, leaves
# that a delay cell makes later than every leaf without one lose delay
# cells, in up to three rounds, and the early leaves are balanced to 0.3 ns.
estimate_parasitics -placement
estimate_parasitics -global_routing
lassign [sink_arrivals] groups
report_arrivals $groups
global_route -start_incremental
set parts [split_slow_roots 0.5]
route_delays
set trimmed {}
for {set pass 1} {$pass <= 3} {incr pass} {
    set cut [trim_late_leaves]
    if {![llength $cut]} {
        break
    }
    lappend trimmed {*}$cut
    route_delays
}
set final_delays [balance_leaves 0.3 final_delay route_delays $trimmed]
legalize_cells
firm_clock_cells
global_route -end_incremental -congestion_report_file $build/reports/6_1_grt_final_congestion.rpt
estimate_parasitics -placement
estimate_parasitics -global_routing
check_antennas
if {[ant::antenna_violation_count] > 0} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 2 -ratio_margin 30
}
estimate_parasitics -placement
estimate_parasitics -global_routing
lassign [sink_arrivals] groups
report_arrivals $groups
set core_times [lsort -real [concat {*}[dict values [dict filter $groups script {group times} {
    expr {$group ni {spi_rx_clk line_clk mgmt_clk}}}]]]]
set report [open $build/reports/6_1_grt.txt a]
puts $report [format "final balancing: %d drivers from split root nets, %d delay cells taken out, %d added" \
    [llength $parts] [llength $trimmed] [llength $final_delays]]
puts $report [format "core_clk at ss: latest sink %.3f ns, spread %.3f ns" [lindex $core_times end] \
    [expr {[lindex $core_times end] - [lindex $core_times 0]}]]
close $report
firm_clock_cells
check_placement -verbose
global_connect
check_supplies
check_antennas -report_file $build/reports/6_1_grt_antennas.txt
renumber_diodes
report_tree_layers $build/reports/6_1_grt_clock_layers.txt final

estimate_parasitics -global_routing
puts $steps [format "%-28s %8d %8s %6d %6d" final [diode_count] {} \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
close $steps

set report [open $build/reports/6_1_grt.txt a]
puts $report [format "%-12s %d" diodes [diode_count]]
foreach mode {func shift} {
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports scan_en]
    }
    read_constraints constraints/$mode.sdc
    foreach corner {ss_100C_1v60 ff_n40C_1v95} {
        puts $report [format "%-6s %-13s setup %7.3f ns  hold %7.3f ns  after antennas" $mode $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
}
read_constraints constraints/func.sdc
puts $report [format "slew violations %d, capacitance violations %d, after antennas" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
close $report

# ----------------------------------------------------------------------------
# Timing at global route
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build/6_1_grt.odb
