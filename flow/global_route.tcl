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

# met5 carries only the grid. Clocks stay on met3 and met4, the layers that
# the tree was estimated on.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# Capacity held back from each layer. The lower layers lose the most, since
# pin access and the rails crowd them, and the spread that this gives the
# global routes keeps the detailed router's work local. With 0.45 and 0.35
# on met1 and met2 the route of run C5 kept an overflow of 1,083 after
# fifteen rounds. With 0.35 and 0.25 it kept 119 after fifty.
set layer_adjustments {
    met1 0.35
    met2 0.25
    met3 0.10
    met4 0.10
}
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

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

# Tree nets above the leaves that keep met1 or met2 beyond pin access, by
# guide length, and the diodes on tree nets
source flow/tree_layers.tcl
set dbu [$block getDefUnits]
set tree_clocks {core_clk spi_rx_clk line_clk mgmt_clk}
proc report_tree_layers {file title} {
    global block dbu access_per_pin
    set report [open $file w]
    set low_nets    0
    set low_length  0.0
    set diode_nets  0
    set tree_diodes 0
    foreach clock $::tree_clocks {
        foreach item [tree_nets $block $clock] {
            lassign $item net class
            set lengths [guide_lengths $net]
            lassign [pin_counts $net] pins diodes
            if {$diodes} {
                incr diode_nets
                incr tree_diodes $diodes
            }
            set low [expr {[microns $lengths met1 $dbu] + [microns $lengths met2 $dbu]}]
            if {$low > $access_per_pin * $pins} {
                puts $report [format "%-10s %-8s %-40s %3d %8.1f %8.1f" $clock $class [$net getName] \
                    $diodes [microns $lengths met1 $dbu] [microns $lengths met2 $dbu]]
                incr low_nets
                set low_length [expr {$low_length + $low}]
            }
        }
    }
    close $report
    set report [open $::build/reports/6_1_grt.txt a]
    puts $report [format "clock tree on met1 and met2  %d nets, %.0f um, %s" $low_nets $low_length $title]
    puts $report [format "diodes on tree nets          %d on %d nets, %s" $tree_diodes $diode_nets $title]
    close $report
}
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
# Tree layers
# ----------------------------------------------------------------------------

# Each incremental route above assigns its rerouted tree nets after the
# signals, and beside the SRAMs met3 and met4 are full by then. In run R6,
# 57 tree nets kept 17.6 mm of met1 and met2 here, against 12 nets and
# 5.8 mm after the first route, and 211 tree nets carried 865 diodes (up
# to 23 on one root net, whose slew reached 1.07 ns). The tree nets lose their
# diodes and the whole design is routed again clock-first, which gave 13
# nets and 6.9 mm on R6's database (trial U1).
report_tree_layers $build/reports/6_1_grt_clock_layers_repaired.txt "after repair"
set tree {}
foreach clock $tree_clocks {
    foreach item [tree_nets $block $clock] {
        lappend tree [lindex $item 0]
    }
}
proc remove_tree_diodes {nets} {
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq $::antenna_diode} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
    }
}
remove_tree_diodes $tree

# The repair names its diodes by its own count, which is lower now than
# the number taken, and it crashed on a name in use (trial U1)
set kept 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $antenna_diode} {
        $inst rename antenna_kept_[incr kept]
    }
}
global_route -congestion_report_file $build/reports/6_1_grt_final_congestion.rpt \
    -resistance_aware -critical_nets_percentage 0

# A diode makes the router route its net again, after the signals, so a
# tree net that got diodes here lost its upper layers once more (39 nets
# and 12.9 mm, 925 diodes on 215 tree nets in trial U1). Jumpers keep the
# net's route. Tree nets therefore take jumpers only, and keep the guides
# that they have after them; the diodes that they still need go in after
# the detailed route, which joins a diode where it stands.
repair_antennas $antenna_diode -jumper_only -iterations 1 -ratio_margin 30
set saved [dict create]
foreach net $tree {
    dict set saved $net [lmap guide [$net getGuides] {
        list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
            [$guide isConnectedToTerm] [$guide isJumper]
    }]
}
repair_antennas $antenna_diode -diode_only -iterations 5 -ratio_margin 30
remove_tree_diodes $tree
dict for {net guides} $saved {
    $net clearGuides
    foreach fields $guides {
        lassign $fields layer via box congested connected jumper
        set guide [odb::dbGuide_create $net $layer $via $box $congested]
        $guide setIsConnectedToTerm $connected
        $guide setIsJumper $jumper
    }
}

# The router keeps its own routes of these nets, from the diode pass, and
# the antenna report and the timing below are taken on those. The route
# stage reads the restored guides.
report_tree_layers $build/reports/6_1_grt_clock_layers.txt final
firm_clock_cells
check_placement -verbose
global_connect
check_supplies
check_antennas -report_file $build/reports/6_1_grt_antennas.txt
renumber_diodes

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
        puts $report [format "%-6s %-13s setup %7.3f ns  hold %7.3f ns  after antennas, tree nets as the diode pass routed them" $mode $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
}
read_constraints constraints/func.sdc
puts $report [format "slew violations %d, capacitance violations %d, after antennas, tree nets as the diode pass routed them" \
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
