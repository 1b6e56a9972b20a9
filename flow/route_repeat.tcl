# ============================================================================
# route_repeat.tcl    one detailed route for a repeatability test
# ============================================================================

# make route-repeat runs it twice on the global-route database. The route is
# the route stage's first detailed route, stopped after iteration
# ROUTE_ITERATIONS (the router counts from 0), and the folder REPEAT_OUT
# gets the violation counts by iteration and the routed nets as DEF.

source flow/settings.tcl
set_thread_count $threads

set out $::env(REPEAT_OUT)
file mkdir $out
read_db $::env(DESIGN_DB)
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

set facts [open $out/facts.txt w]
puts $facts "database     $::env(DESIGN_DB)"
puts $facts "threads      $threads"
puts $facts "iterations   $::env(ROUTE_ITERATIONS)"
puts $facts "openroad     [ord::openroad_version]"
set processor [lindex [regexp -inline -line {^model name\s*:\s*(.*)$} [exec cat /proc/cpuinfo]] 1]
puts $facts "processor    $processor, [exec nproc] cores"
close $facts

utl::teeStringBegin
detailed_route -output_drc $out/drc.rpt -verbose 1 -droute_end_iter $::env(ROUTE_ITERATIONS)
set log [utl::teeStringEnd]

set counts [open $out/counts.txt w]
foreach {- count} [regexp -all -inline {Number of violations = (\d+)} $log] {
    puts $counts $count
}
close $counts
write_def $out/routed.def
