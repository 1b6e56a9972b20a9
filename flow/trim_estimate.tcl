# ============================================================================
# trim_estimate.tcl    ECO trim estimate against leaves timed again
# ============================================================================

source flow/settings.tcl
source flow/procedures.tcl
source flow/clock_balance.tcl
set_thread_count $threads
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
load_corners $corners
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set estimates [dict create]
proc eco_report {line} {
    global estimates
    puts $line
    if {[regexp {clock (\S+), whose .* taken out \(([0-9.]+) ns\), earliest sink then about ([0-9.]+) ns} \
            $line -> leaf stage estimate]} {
        dict set estimates $leaf [list $stage $estimate]
    }
}
# The ECO's own procedure, taken from its text
set channel [open flow/eco.tcl]
set text [read $channel]
close $channel
# Two expressions, since in one the greedy number makes the body greedy too
if {![regexp -line {^set trim_margin [0-9.]+$} $text margin] ||
    ![regexp {\nproc trim_moved_leaves .*?\n\}\n} $text body]} {
    error "trim_estimate: no trim_margin or trim_moved_leaves in flow/eco.tcl"
}
eval $margin
eval $body

# Leaves with two or more delay cells, each told that its first one moved
# and that it was 0.1 ns earlier before, with each tree's earliest sink at 0,
# so that the procedure takes out the cell next to every leaf. A negative
# difference is a leaf earlier than estimated, which the trim margin must
# cover.
set chains {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set name [$inst getName]
    if {![regexp {_leaf_\d+$} $name]} {
        continue
    }
    set last [leaf_delay $inst]
    if {$last eq "NULL"} {
        continue
    }
    set first [[[[$last findITerm A] getNet] getFirstOutput] getInst]
    if {[string match "${name}_*delay*" [$first getName]]} {
        lappend chains [list $name [$first getName]]
    }
}
set count [expr {[info exists ::env(TRIM_LEAVES)] ? $::env(TRIM_LEAVES) : 40}]
set chains [lrange $chains 0 [expr {$count - 1}]]
if {[llength $chains] < $count} {
    error "trim_estimate: [llength $chains] leaves with two delay cells, $count wanted"
}

lassign [sink_arrivals] - now
set before [dict create]
dict for {leaf times} $now {
    dict set before $leaf [lmap time $times {expr {$time - 0.1}}]
}
set trimmed [trim_moved_leaves estimate $chains $before {core_clk 0 spi_rx_clk 0}]
if {[llength $trimmed] != $count} {
    error "trim_estimate: [llength $trimmed] of $count leaves lost their delay cell"
}

estimate_parasitics -placement
lassign [sink_arrivals] - after
set differences {}
foreach leaf $trimmed {
    lassign [dict get $estimates $leaf] stage estimate
    set timed [tcl::mathfunc::min {*}[dict get $after $leaf]]
    set difference [expr {$timed - $estimate}]
    lappend differences $difference
    puts [format "trim %-22s stage %.3f ns  estimate %.3f ns  timed %.3f ns  difference %+.3f ns" \
        $leaf $stage $estimate $timed $difference]
}
puts [format "trim %d leaves: difference %+.3f to %+.3f ns, trim margin %.3f ns" [llength $trimmed] \
    [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences] $trim_margin]
