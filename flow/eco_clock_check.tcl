# ============================================================================
# eco_clock_check.tcl    core_clk tree across the ECO stage's extractions
# ============================================================================

# The clock check's skew limit for core_clk at ss
set eco_clock_skew_limit 0.6

# Takes the stage's extractions in order as {label latest spread}, the first
# on the routed database before any round and the last on the database that
# the stage leaves, all at ss. Each extraction after the first is reported
# against the one before it, since a round's route can move the tree that
# its repair judged on an estimate. The last is held against the first. The
# stage fails where the latest sink ends later or the spread of the latest
# arrivals wider, to the picosecond that the report gives, or the spread
# over the skew limit. A round in between may stand worse where a later
# round mends it. Returns the report lines and the failures.
proc eco_clock_check {extractions} {
    global eco_clock_skew_limit
    if {[llength $extractions] < 1} {
        return [list {} [list "no extraction of the stage was reported"]]
    }
    set lines {}
    set failures {}
    foreach extraction $extractions {
        if {[llength $extraction] != 3 || ![string is double -strict [lindex $extraction 1]] \
                || ![string is double -strict [lindex $extraction 2]]} {
            return [list $lines [list "unreadable extraction figures: $extraction"]]
        }
    }

    lassign [lindex $extractions 0] first_label first_latest first_spread
    lappend lines [format "%-16s core_clk extracted: latest sink %.3f ns, spread %.3f ns at ss_100C_1v60" \
        $first_label $first_latest $first_spread]
    set previous [lindex $extractions 0]
    foreach extraction [lrange $extractions 1 end] {
        lassign $extraction label latest spread
        lassign $previous previous_label previous_latest previous_spread
        lappend lines [format "%-16s core_clk extracted: latest sink %.3f ns (%+.3f against %s), spread %.3f ns (%+.3f) at ss_100C_1v60" \
            $label $latest [expr {$latest - $previous_latest}] $previous_label $spread [expr {$spread - $previous_spread}]]
        set previous $extraction
    }

    lassign [lindex $extractions end] last_label last_latest last_spread
    set was_latest [format %.3f $first_latest]
    set now_latest [format %.3f $last_latest]
    set was_spread [format %.3f $first_spread]
    set now_spread [format %.3f $last_spread]
    if {$now_latest > $was_latest} {
        lappend failures "core_clk latest sink $now_latest ns at the end of the stage, $was_latest ns before its first round"
    }
    if {$now_spread > $was_spread} {
        lappend failures "core_clk spread $now_spread ns at the end of the stage, $was_spread ns before its first round"
    }
    if {$now_spread > $eco_clock_skew_limit} {
        lappend failures "core_clk spread $now_spread ns at the end of the stage, over the $eco_clock_skew_limit ns skew limit"
    }
    set verdict [expr {[llength $failures] ? "FAIL" : "pass"}]
    lappend lines [format "%-16s core_clk at the end against before the first round: latest sink %s -> %s ns, spread %s -> %s ns (limit %.3f), %s" \
        stage $was_latest $now_latest $was_spread $now_spread $eco_clock_skew_limit $verdict]
    return [list $lines $failures]
}

# On its own, the check reads a file of lines "label latest spread" and
# exits 1 on a failure
if {[info exists argv0] && [file tail $argv0] eq "eco_clock_check.tcl"} {
    if {[llength $argv] != 1} {
        puts stderr "usage: tclsh flow/eco_clock_check.tcl FIGURES"
        exit 2
    }
    set channel [open [lindex $argv 0]]
    set extractions {}
    foreach line [split [read $channel] \n] {
        if {[string trim $line] eq "" || [string match "#*" [string trim $line]]} {
            continue
        }
        lappend extractions [regexp -all -inline {\S+} $line]
    }
    close $channel
    lassign [eco_clock_check $extractions] lines failures
    foreach line $lines {
        puts $line
    }
    foreach failure $failures {
        puts "FAIL  $failure"
    }
    exit [expr {[llength $failures] ? 1 : 0}]
}
