# ============================================================================
# eco_status_route.tcl    status patch of a routed layout, routed
# ============================================================================
#
# Not part of the build or of CI, and not run at this commit: this status
# patch of a layout routed before commit a54bfe3 is kept for reference. It
# runs at commit 09db44d, from flow/, where the route stage of the Makefile
# called it when PATCH_FROM was given (run R14).

source flow/settings.tcl

set from    $::env(PATCH_FROM)
set logs    $build/logs
set prefix  $build/eco_status
set report  $build/reports/6_2_route.txt
file mkdir $logs $build/reports

proc run {log args} {
    global threads
    set ::env(NUM_THREADS) $threads
    puts "eco_status: [join $args] > $log"
    if {[catch {exec {*}$args > $log 2>@1}]} {
        error "eco_status: [lindex $args end] failed, see $log"
    }
}

proc lines {file} {
    set channel [open $file]
    set result [split [string trim [read $channel]] \n]
    close $channel
    return [lsearch -all -inline -not $result {}]
}

# Patch
run $logs/6_2_status_cone.log python3 flow/eco_status_cone.py $build/1_synth.v $prefix.cones
set ::env(PATCH_DB)    $from/6_3_eco.odb
set ::env(PATCH_CONES) $prefix.cones
set ::env(PATCH_OUT)   $build/6_2_status_patch.odb
set ::env(PATCH_CELLS) $prefix.cells
set ::env(PATCH_CLOCKS) $prefix.clocks
run $logs/6_2_status_patch.log openroad -exit -no_init flow/eco_status.tcl

# Nets within 1 um of the new cells and nets whose wires reach a pin
# across a clip line lose their wires (flow/eco_nets.py). The copied cones
# stand in clusters of about 35 cells under routed met1, and with those
# wires kept the router left over 2,900 shorts after five iterations.
# Clock nets keep their wires and lose their guides, so that the router
# never rips them up: stripped, 91 of them moved core_clk's latest sink at
# ss from 3.537 to 3.549 ns.
run $logs/6_2_status_nets.log openroad -python -exit flow/eco_nets.py $build/6_2_status_patch.odb \
    $prefix.before.sig $prefix.cells $prefix.local $prefix.reach
set clocks [dict create]
foreach name [lines $prefix.clocks] {
    dict set clocks $name 1
}
proc signal_lines {file} {
    global clocks
    return [lmap line [lines $file] {
        expr {[dict exists $clocks [lindex [split $line] 0]] ? [continue] : [lindex [split $line] 0]}
    }]
}
set channel [open $prefix.strip w]
puts $channel [join [concat [signal_lines $prefix.reach] [signal_lines $prefix.local]] \n]
close $channel
set channel [open $prefix.keep w]
puts $channel [join [signal_lines $prefix.local] \n]
close $channel

# Route
set ::env(ROUTE_DB)         $build/6_2_status_patch.odb
set ::env(ROUTE_OUT)        $build/6_2_route.odb
set ::env(ROUTE_STRIP)      $prefix.strip
set ::env(ROUTE_KEEP)       $prefix.keep
set ::env(ROUTE_REPORT)     $build/reports/6_2_route_drc.rpt
set ::env(ROUTE_STOPPED)    $prefix.stopped
set ::env(ROUTE_ITERATIONS) 64
set ::env(ROUTE_FULL)       0

# A route that ends with violations is routed again from its result with
# the nets in its markers stripped, clock nets among them, twice at most.
# Started again from the checkpoint, the whole route took another 30
# minutes.
set all_counts {}
for {set attempt 1} {1} {incr attempt} {
    set log $logs/6_2_status_route$attempt.log
    run $log openroad -exit -no_init flow/eco_route.tcl
    set line [exec grep "^eco_route: violations by iteration" $log]
    set counts [regexp -all -inline {\d+} [regsub {^.*iteration } $line {}]]
    lappend all_counts $counts
    if {[lindex $counts end] == 0 || $attempt > 2} {
        break
    }
    set markers {}
    set channel [open $::env(ROUTE_REPORT)]
    foreach marker [split [read $channel] \n] {
        if {[string match *srcs:* $marker]} {
            lappend markers {*}[lmap {- name} [regexp -all -inline {net:(\S+)} $marker] {set name}]
        }
    }
    close $channel
    set channel [open $prefix.markers w]
    puts $channel [join [lsort -unique $markers] \n]
    close $channel
    file copy -force $::env(ROUTE_OUT) $build/6_2_status_attempt$attempt.odb
    set ::env(ROUTE_DB)    $build/6_2_status_attempt$attempt.odb
    set ::env(ROUTE_STRIP) $prefix.markers
    set ::env(ROUTE_KEEP)  $prefix.markers
}

set patch [exec grep "^eco_status: .* cells copied" $logs/6_2_status_patch.log]
set channel [open $report w]
puts $channel "status patch of $from/6_3_eco.odb"
puts $channel [string map {"eco_status: " ""} $patch]
foreach counts $all_counts {
    puts $channel "violations by iteration [join $counts {, }]"
}
puts $channel [format "%-20s %d" drc_violations [lindex $counts end]]
close $channel
if {[lindex $counts end] != 0} {
    error "eco_status: the route ends with [lindex $counts end] violations"
}
