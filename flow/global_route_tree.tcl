# ============================================================================
# global_route_tree.tcl    clock-first route of the tree after the repairs
# ============================================================================

source flow/settings.tcl
source flow/procedures.tcl
source flow/clock_balance.tcl
source flow/antenna.tcl
source flow/tree_layers.tcl
set_thread_count $threads

read_db $build/6_1_grt_repaired.odb
load_corners {ss_100C_1v60 ff_n40C_1v95}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
set_placement_padding -masters $tie_cell -left 1 -right 1

set_grt_layers

pin_access
set steps [open $build/reports/6_1_grt_antennas_steps.txt a]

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
