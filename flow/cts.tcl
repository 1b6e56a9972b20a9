# ============================================================================
# cts.tcl    clock trees, balancing and repair of spi4rx
# ============================================================================

source flow/settings.tcl
source flow/procedures.tcl
source flow/clock_balance.tcl
set_thread_count $threads

read_db $build/4_place.odb

load_corners {ss_100C_1v60 ff_n40C_1v95}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

read_constraints constraints/func.sdc
set_placement_padding -masters $tie_cell -left 1 -right 1

set gates {cg_pack cg_fifo cg_egress cg_lookup cg_stats}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

set first [[[[$block findBTerm core_clk] getNet] get1stSignalInput 0] getInst]
set branches {}
foreach gate $gates {
    lappend branches [[[[$block findInst $gate.gate] findITerm CLK] getNet] getFirstOutput]
}
set branches [lmap iterm $branches {$iterm getInst}]
set centre_net [[[lindex $branches 0] findITerm A] getNet]
set centre     [[$centre_net getFirstOutput] getInst]
lassign [$centre getLocation] centre_x centre_y
unset_dont_touch [get_cells {core_clk_repeater* core_clk_branch_*}]

# At ss every clkbuf_16 stage costs 0.4 to 0.55 ns, so the trunk keeps only
# the repeater at the port, which drives the channel down to the centre,
# and the branch buffers there, which drive the wires out to the gates.
set trunk_loads {}
foreach iterm [$centre_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend trunk_loads $iterm
    }
}
set first_net [[$first findITerm X] getNet]
foreach inst [$block getInsts] {
    if {[string match core_clk_repeater* [$inst getName]] && $inst ne $first} {
        set net [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        if {$net ne $centre_net} {
            odb::dbNet_destroy $net
        }
    }
}
odb::dbNet_destroy $centre_net
foreach iterm $trunk_loads {
    $iterm connect $first_net
}

# ----------------------------------------------------------------------------
# Regional gates
# ----------------------------------------------------------------------------

# Clock sink pins on a net: flop clocks and SRAM clocks
proc sink_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

# Macro boxes with their halo, which a moved cell must stay out of
set halo [expr {round(($macro_halo + 5.0) * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

# A point moved out of any macro box to the box's nearest side
proc clear_of_macros {x y} {
    foreach box $::macro_boxes {
        lassign $box lx ly ux uy
        if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} {
            set sides [list [list [expr {$x - $lx}] $lx $y] [list [expr {$ux - $x}] $ux $y] \
                [list [expr {$y - $ly}] $x $ly] [list [expr {$uy - $y}] $x $uy]]
            lassign [lindex [lsort -integer -index 0 $sides] 0] distance x y
        }
    }
    return [list $x $y]
}

proc middle {values} {
    return [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
}

# Each gate moves to the centre of its sinks' bounding box, which brings
# its farthest sink nearest, with its test_mode buffer one row below, and
# its branch buffer stays at the trunk's centre.
set step [expr {round(20.0 * $dbu)}]
foreach gate $gates branch $branches {
    set inst [$block findInst $gate.gate]
    set xs {}
    set ys {}
    foreach iterm [sink_pins [[$inst findITerm GCLK] getNet]] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    lassign [clear_of_macros [middle $xs] [middle $ys]] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    set driver [[[$inst findITerm SCE] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ${gate}_test_mode* [[$driver getInst] getName]]} {
        error "$gate has no test_mode buffer"
    }
    set test_mode_buffer [$driver getInst]
    $test_mode_buffer setLocation $x [expr {$y - round(2.72 * $dbu)}]
    set dx [expr {$x > $centre_x + $step ? $step : ($x < $centre_x - $step ? -$step : 0)}]
    set dy [expr {$y > $centre_y + $step ? $step : ($y < $centre_y - $step ? -$step : 0)}]
    $branch setPlacementStatus PLACED
    $branch setLocation [expr {$centre_x + $dx}] [expr {$centre_y + $dy}]
    puts [format "%-10s at %.0f %.0f" $gate [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The tool's trees below the gates had four to six levels of clkbuf_16
# (run C2), 0.4 to 0.55 ns each at ss, and missed the insertion limit by
# 1.75 ns. At ss a clkbuf_16 stage costs about 0.4 ns plus 1 ns per pF, so
# each tree is built here with light stages. Leaves drive up to 16 sinks
# within 100 um, roots a fifth of the way from the driver to their part
# of the region drive up to four leaves within 500 um, and where a driver
# would see more than six roots, fanout buffers beside it drive up to eight
# roots each. Clusters are cut by recursive bisection across the longer
# side, into parts of equal count where the count binds.
#
# With the roots beside the driver, routed root nets of the port FIFO's
# tree reached 0.96 ns of slew. Roots further out lengthen the fanout nets
# instead. Before balancing, with the fitted estimate at ss, the latest
# core_clk sink came at 3.77 ns with roots two fifths of the way, 3.69 ns
# at a fifth and 3.68 ns at a tenth (runs X6 to X8), and at seven tenths
# it was later still (run X2). A fifth gains nearly all of that and keeps
# the root nets shorter than a tenth.
#
# Leaves of 24 sinks within 150 um gave 227 ps of slew at the sinks at tt
# once routed (run T1), against sign-off's 150 ps. A clkbuf_16 gives 150 ps
# at tt into about 0.13 pF, and 16 sinks within 100 um load it with about
# 0.09 pF.
set tree_buffer  sky130_fd_sc_hd__clkbuf_16
set leaf_size    16
set leaf_span    100.0
set root_fanout  4
set root_span    500.0
set root_share   0.2
set root_limit   6
set fanout_size  8

# A buffer at a point, its output on a new clock net that takes the loads
proc tree_buffer {name x y input loads} {
    global block tree_buffer tree_cells
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $tree_buffer] $name]
    lassign [clear_of_macros $x $y] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$inst findITerm A] connect $input
    lappend tree_cells $inst
    return $inst
}

# One buffer per cluster of loads, placed the given share of the way from
# the driver at x y to the cluster's centroid, in rows where it is beside
# the driver
proc cluster_drivers {name net x y share clusters} {
    global dbu
    set placed {}
    set k 0
    foreach cluster $clusters {
        lassign [centroid $cluster] cluster_x cluster_y
        set column [expr {$k % 8}]
        set row    [expr {$k / 8}]
        set buffer_x [expr {round($x + $share * ($cluster_x - $x) + (1.0 - $share) * ($column - 3.5) * 8.0 * $dbu)}]
        set buffer_y [expr {round($y + $share * ($cluster_y - $y) - (1.0 - $share) * (6.0 + 3.0 * $row) * $dbu)}]
        set buffer [tree_buffer ${name}_$k $buffer_x $buffer_y $net [lmap item $cluster {lindex $item 2}]]
        lappend placed [list $cluster_x $cluster_y [$buffer findITerm A]]
        incr k
    }
    return $placed
}

proc build_tree {name net x y} {
    global leaf_size leaf_span root_fanout root_span root_share root_limit fanout_size
    set sinks [lmap iterm [sink_pins $net] {concat [lrange [$iterm getAvgXY] 1 2] $iterm}]
    set leaves {}
    set k 0
    foreach cluster [cluster $sinks $leaf_size $leaf_span] {
        set buffer [tree_buffer ${name}_leaf_$k {*}[centroid $cluster] $net [lmap item $cluster {lindex $item 2}]]
        lappend leaves [concat [centroid $cluster] [$buffer findITerm A]]
        incr k
    }
    set clusters [cluster $leaves $root_fanout $root_span]
    set share [expr {[llength $clusters] > $root_limit ? $root_share : 0.0}]
    set roots [cluster_drivers ${name}_root $net $x $y $share $clusters]
    set fanouts {}
    if {[llength $roots] > $root_limit} {
        set fanouts [cluster_drivers ${name}_fanout $net $x [expr {$y + round(12.0 * $::dbu)}] 0.0 [cluster $roots $fanout_size 1e6]]
    }
    puts [format "%-10s %5d sinks  %4d leaves  %3d roots  %d fanout buffers" $name [llength $sinks] \
        [llength $leaves] [llength $roots] [llength $fanouts]]
}

set tree_cells {}
foreach gate $gates {
    set inst [$block findInst $gate.gate]
    build_tree $gate [[$inst findITerm GCLK] getNet] {*}[$inst getLocation]
}

# Ungated sinks get a branch of their own from the centre
set tap_loads {}
foreach iterm [sink_pins $first_net] {
    if {[$iterm getInst] ni $branches} {
        lappend tap_loads $iterm
    }
}
set tap [tree_buffer core_clk_tap $centre_x [expr {$centre_y - round(10.0 * $dbu)}] $first_net $tap_loads]
build_tree ungated [[$tap findITerm X] getNet] {*}[$tap getLocation]

# spi_rx_clk gets the same tree, from roots beside its port
set port [$block findBTerm spi_rx_clk]
build_tree spi_rx_clk [$port getNet] [[$port getBBox] xMin] [expr {[[$port getBBox] yMin] - round(20.0 * $dbu)}]

# line_clk enters at the north edge, and its port alone would drive the
# wire to the tool's tree at the centre of the pass-through stages
set root_buffer sky130_fd_sc_hd__buf_16
set port [$block findBTerm line_clk]
set root [insert_buffer -net [[$port getNet] getName] -buffer_cell $root_buffer \
    -buffer_name line_clk_root -net_name line_clk_tree]
set root [$block findInst [get_full_name $root]]
$root setLocation [[$port getBBox] xMin] [expr {[[$port getBBox] yMin] - round(20.0 * $dbu)}]
$root setPlacementStatus FIRM
lappend tree_cells $root

# The characterization's slew is at ss, the first corner. Sign-off holds
# sink pins to 150 ps at tt, about two thirds of the ss slew, so the tool's
# trees are built to 0.2 ns at ss.
configure_cts_characterization -max_slew 0.2 -max_cap 0.1
clock_tree_synthesis -clk_nets [list [[[$root findITerm X] getNet] getName] [[[$block findBTerm mgmt_clk] getNet] getName]] \
    -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -sink_clustering_enable -dont_use_dummy_load -apply_ndr none

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balancing
# ----------------------------------------------------------------------------

lappend tree_cells {*}[balance_leaves 0.45 delay {estimate_parasitics -placement}]
report_arrivals [lindex [sink_arrivals] 0]

# ----------------------------------------------------------------------------
# Legalization and checkpoint
# ----------------------------------------------------------------------------

# Supplies go on before dont_touch, which global_connect skips
global_connect
set placed_by_script [get_cells [concat core_clk_repeater* core_clk_branch_* [lmap inst $tree_cells {$inst getName}]]]
set_dont_touch $placed_by_script
foreach cell $placed_by_script {
    [$block findInst [get_full_name $cell]] setPlacementStatus PLACED
}
detailed_placement
foreach cell $placed_by_script {
    [$block findInst [get_full_name $cell]] setPlacementStatus FIRM
}
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement
write_db $build/5_1_tree.odb

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------

# Port budgets now count from the mean clock arrival, which the SDC looks
# up once the tree is marked as built.
set ::clock_tree_built 1
read_constraints constraints/func.sdc
check_constrained
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set_dont_use $repair_dont_use

# Buffering in setup repair strung a chain of 49 buf_1 on a side branch of
# a critical net, which then failed by 1.76 ns, so only sizing, pin swaps
# and cloning are used here.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
read_constraints constraints/func.sdc
repair_timing -setup -setup_margin 0.05 -skip_buffering
repair_timing -hold -hold_margin 0.05

# scan_en is held low in the functional constraints, so its paths to the
# scan enables are timed only in shift mode. The shift constraints are read
# over the functional ones with scan_en released, and hold is repaired again.
unset_case_analysis [get_ports scan_en]
read_constraints constraints/shift.sdc
repair_timing -hold -hold_margin 0.05

detailed_placement
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

write_db $build/5_cts.odb
