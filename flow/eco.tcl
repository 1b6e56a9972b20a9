# ============================================================================
# eco.tcl    one ECO round's repair on extracted parasitics
# ============================================================================

source flow/settings.tcl
source flow/procedures.tcl
source flow/clock_balance.tcl
set_thread_count $threads

set round   $::env(ECO_ROUND)
set db_file $::env(ECO_DB)
read_db $db_file
set block [ord::get_db_block]

set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
load_corners $corners

set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_placement_padding -masters $tie_cell -left 1 -right 1
dict for {layer adjustment} {met1 0.35 met2 0.25 met3 0.10 met4 0.10} {
    set_global_routing_layer_adjustment $layer $adjustment
}

set_dont_use $repair_dont_use

set setup_margin_eco 0.05
set hold_margin_eco  0.05
set max_rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 2}]
set max_passes 3

# ----------------------------------------------------------------------------
# Extraction and figures
# ----------------------------------------------------------------------------

# Each corner is extracted with the kit's rules for it, as sign-off does,
# in sessions of their own that run side by side and share the stage's
# threads. In this session OpenRCX reorders the wires, and the detailed
# router then stopped on a wire that it could not read (DRT-1010, run R1).
proc extract {db label} {
    global build corners rc_of_corner threads
    set jobs {}
    set share [expr {max(1, $threads / [llength $corners])}]
    foreach corner $corners {
        set spef $build/eco_${label}_$corner.spef
        lappend jobs "env DESIGN_DB=$db SPEF=$spef RC=[dict get $rc_of_corner $corner] NUM_THREADS=$share \
            openroad -exit -no_init flow/extract.tcl > $build/logs/6_3_extract_${label}_$corner.log 2>&1"
    }
    set script [join [lmap job $jobs {string cat "$job & pids=\"\$pids \$!\""}] \n]
    exec sh -c "pids=''\n$script\nstatus=0\nfor pid in \$pids; do wait \$pid || status=1; done\nexit \$status"
    read_parasitics $label
}

proc read_parasitics {label} {
    global build corners
    foreach corner $corners {
        utl::teeStringBegin
        read_spef -corner $corner $build/eco_${label}_$corner.spef
        set log [utl::teeStringEnd]
        if {[regexp -line {^.*(not found|not connected).*$} $log line]} {
            error "eco: the $corner parasitics do not match the database: $line"
        }
    }
}

# New nets, and nets whose pins changed, carry no usable extracted
# parasitics, since read_spef drops a record whose pins differ and leaves
# the net without wire. After their incremental global route they get the
# fitted estimate of that route, or of placement where the router kept the
# old route (a pin swap), merged into the extraction of the other nets, so
# that the next repair decision sees them.
proc merge_estimates {extracted label nets nets_before cells_before} {
    global build corners
    set block [ord::get_db_block]
    set names [open $build/eco_${label}_nets.txt w]
    foreach net $nets {
        puts $names "[$net getName] [llength [net_pins $net]]"
    }
    foreach name [dict keys $nets_before] {
        if {[$block findNet $name] eq "NULL"} {
            puts $names "$name 0"
        }
    }
    foreach name [dict keys $cells_before] {
        if {[$block findInst $name] eq "NULL"} {
            puts $names "$name -1"
        }
    }
    close $names
    estimate_parasitics -placement -spef_file $build/eco_${label}_placement.spef
    estimate_parasitics -global_routing -spef_file $build/eco_${label}_route.spef
    foreach corner $corners {
        exec python3 flow/merge_spef.py $build/eco_${extracted}_$corner.spef \
            $build/eco_${label}_route_$corner.spef $build/eco_${label}_placement_$corner.spef \
            $build/eco_${label}_nets.txt $build/eco_${label}_$corner.spef >@ stdout
    }
    read_parasitics $label
}

# Worst slack per corner and mode, and the electrical violations, as a dict
# and as lines of the stage's report
proc figures {label} {
    global build corners
    set result [dict create]
    set report [open $build/reports/6_3_eco.txt a]
    foreach mode {func shift} {
        if {$mode eq "shift"} {
            unset_case_analysis [get_ports scan_en]
        }
        read_constraints constraints/$mode.sdc
        foreach corner $corners {
            set setup [worst_slack -max -corner $corner]
            set hold  [worst_slack -min -corner $corner]
            dict set result $mode $corner [list $setup $hold]
            puts $report [format "%-8s %-5s %-13s setup %8.3f ns  hold %8.3f ns  setup total %10.3f ns  hold total %10.3f ns" \
                $label $mode $corner $setup $hold \
                [total_negative_slack -max -corner $corner] [total_negative_slack -min -corner $corner]]
        }
    }
    read_constraints constraints/func.sdc
    dict set result slew [sta::max_slew_violation_count]
    dict set result capacitance [sta::max_capacitance_violation_count]
    puts $report [format "%-8s slew violations %d, capacitance violations %d" $label \
        [dict get $result slew] [dict get $result capacitance]]
    close $report
    return $result
}

proc clean {figures} {
    global setup_margin_eco
    if {[dict get $figures slew] || [dict get $figures capacitance]} {
        return 0
    }
    foreach mode {func shift} {
        dict for {corner slacks} [dict get $figures $mode] {
            lassign $slacks setup hold
            if {$hold < 0 || ($mode eq "func" && $setup < 0)} {
                return 0
            }
        }
    }
    return 1
}

# ----------------------------------------------------------------------------
# Changed cells
# ----------------------------------------------------------------------------

proc signal_nets {} {
    return [lsearch -all -inline -not -regexp [lmap net [[ord::get_db_block] getNets] \
        {expr {[$net getSigType] in {POWER GROUND} ? "" : $net}}] {^$}]
}

proc snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    }
    return $cells
}

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

proc net_snapshot {} {
    set nets [dict create]
    foreach net [signal_nets] {
        dict set nets [$net getName] [net_pins $net]
    }
    return $nets
}

# Nets that are new or whose pins changed
proc changed_nets {nets_before} {
    set changed {}
    foreach net [signal_nets] {
        set name [$net getName]
        if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_pins $net]} {
            continue
        }
        lappend changed $net
    }
    return $changed
}

# Cells that are new, resized or moved since the snapshot
proc changed_cells {cells_before} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name] || [lrange [dict get $cells_before $name] 0 1] ne \
                [list [[$inst getMaster] getName] [$inst getLocation]]} {
            lappend changed $inst
        }
    }
    return $changed
}

# Changed nets and the signal nets of changed cells, whose pins moved
proc nets_of {nets cells} {
    set result [dict create]
    foreach net $nets {
        dict set result $net 1
    }
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set result $net 1
            }
        }
    }
    return [dict keys $result]
}

proc hold_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
        error "eco: no net $name to hold out of the repair"
    }
    if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend ::held $net
        puts "eco: [$net getName] held out of the repair, its global route misses a pin"
    }
}

# A repair command that stops on RSZ-0074 runs again with the named net
# held, ten times at most
proc guarded {args} {
    for {set attempt 1} {$attempt <= 10} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {uplevel 1 $args} message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        if {![regexp {RSZ-0074\] .* and net '([^']+)'} $log -> name]} {
            error $message
        }
        hold_net $name
    }
    error "eco: $args stopped on RSZ-0074 ten times"
}

# The setup repair removes no buffer, since removing an antenna buffer
# would put its long run back on the gate that it protects
proc repair {} {
    global setup_margin_eco hold_margin_eco
    unset_case_analysis [get_ports {scan_en test_mode}]
    guarded repair_design -slew_margin 20 -cap_margin 20
    read_constraints constraints/func.sdc
    guarded repair_timing -setup -setup_margin $setup_margin_eco -skip_buffer_removal
    guarded repair_timing -hold -hold_margin $hold_margin_eco
    unset_case_analysis [get_ports scan_en]
    read_constraints constraints/shift.sdc
    guarded repair_timing -hold -hold_margin $hold_margin_eco
    read_constraints constraints/func.sdc
}

# Only new, resized and moved cells move in the legalization, firm ones too, since
# a resized cell can overlap its neighbours. The others are held where they
# are routed. Every cell gets its status back afterwards.
proc legalize_changed {cells_before} {
    set block [ord::get_db_block]
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name] || [lrange [dict get $cells_before $name] 0 1] ne \
                [list [[$inst getMaster] getName] [$inst getLocation]]} {
            lappend changed $inst
            $inst setPlacementStatus PLACED
        } elseif {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name]} {
            $inst setPlacementStatus [lindex [dict get $cells_before $name] 2]
        }
    }
    firm_clock_cells
    check_placement -verbose
    global_connect
    check_supplies
    return $changed
}

# ----------------------------------------------------------------------------
# Clock nets
# ----------------------------------------------------------------------------

# Clock nets of every clock, by name
proc clock_nets {} {
    set nets [dict create]
    foreach clock [all_clocks] {
        foreach net [sta::find_clk_nets $clock] {
            dict set nets [$net getName] $net
        }
    }
    return $nets
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

# Clock nets with a slew or capacitance miss at any corner, in either mode,
# with the worst figure of each
proc clock_misses {} {
    set misses [dict create]
    foreach mode {func shift} {
        if {$mode eq "shift"} {
            unset_case_analysis [get_ports scan_en]
        }
        read_constraints constraints/$mode.sdc
        set by_pin [dict create]
        dict for {name net} [clock_nets] {
            foreach iterm [$net getITerms] {
                dict set by_pin [plain "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $net
            }
        }
        utl::teeStringBegin
        report_check_types -max_slew -max_capacitance -violators -max_count 100000 -digits 3
        set log [utl::teeStringEnd]
        set kind slew
        foreach line [split $log \n] {
            if {[regexp {^max (slew|capacitance)} $line -> kind]} {
                continue
            }
            if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)} $line -> pin limit value slack]} {
                continue
            }
            set pin [plain $pin]
            if {![dict exists $by_pin $pin]} {
                continue
            }
            set net [dict get $by_pin $pin]
            set name [$net getName]
            if {![dict exists $misses $name] || [dict get $misses $name slack] > $slack} {
                dict set misses $name [dict create net $net kind $kind pin $pin value $value limit $limit slack $slack mode $mode]
            }
        }
    }
    read_constraints constraints/func.sdc
    return $misses
}

# Routed wire of a net as a graph of its vertices. A vertex that lies on a
# segment splits it, so that T-junctions connect, and the vertices on one
# pin connect through the pin's shapes, which the router uses as wire.
proc wire_graph {net} {
    set segments {}
    set nodes [dict create]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        set point [$path cget -point]
        set from [list [$point getX] [$point getY]]
        dict set nodes $from 1
        while {[$paths getNextShape $shape]} {
            set point [$shape cget -point]
            set to [list [$point getX] [$point getY]]
            dict set nodes $to 1
            if {$to ne $from} {
                lappend segments [list $from $to]
            }
            set from $to
        }
    }
    set edges [dict create]
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set inside {}
        foreach node [dict keys $nodes] {
            lassign $node x y
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                lappend inside $node
            }
        }
        foreach from $inside {
            foreach to $inside {
                if {$from ne $to} {
                    set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
                    dict lappend edges $from [list $to $length]
                }
            }
        }
    }

    foreach segment $segments {
        lassign $segment from to
        lassign $from x0 y0
        lassign $to x1 y1
        set on {}
        foreach node [dict keys $nodes] {
            lassign $node x y
            if {($x0 == $x1 && $x == $x0 && $y >= min($y0, $y1) && $y <= max($y0, $y1)) ||
                ($y0 == $y1 && $y == $y0 && $x >= min($x0, $x1) && $x <= max($x0, $x1))} {
                lappend on [list [expr {abs($x - $x0) + abs($y - $y0)}] $node]
            }
        }
        set previous {}
        foreach item [lsort -real -index 0 $on] {
            set node [lindex $item 1]
            if {$previous ne "" && $previous ne $node} {
                set length [expr {abs([lindex $node 0] - [lindex $previous 0]) + abs([lindex $node 1] - [lindex $previous 1])}]
                dict lappend edges $previous [list $node $length]
                dict lappend edges $node [list $previous $length]
            }
            set previous $node
        }
    }
    return $edges
}

proc nearest_node {edges iterm} {
    lassign [$iterm getAvgXY] - x y
    set best {}
    set best_distance inf
    foreach node [dict keys $edges] {
        set distance [expr {abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y)}]
        if {$distance < $best_distance} {
            set best $node
            set best_distance $distance
        }
    }
    return $best
}

# Point halfway along the routed path from a net's driver to one of its
# loads, taken at the nearest vertex of the path that lies outside every
# macro, with the path's length in microns
proc path_midpoint {net iterm} {
    set edges [wire_graph $net]
    if {![dict size $edges]} {
        return {}
    }
    set source [nearest_node $edges [$net getFirstOutput]]
    set distance [dict create $source 0]
    set previous [dict create]
    set queue [list $source]
    while {[llength $queue]} {
        set node [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach edge [dict get $edges $node] {
            lassign $edge next length
            set through [expr {[dict get $distance $node] + $length}]
            if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
                dict set distance $next $through
                dict set previous $next $node
                lappend queue $next
            }
        }
    }
    set target [nearest_node $edges $iterm]
    if {![dict exists $distance $target] || [dict get $distance $target] <= 0} {
        return {}
    }
    set half [expr {[dict get $distance $target] / 2.0}]
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend boxes [$inst getBBox]
        }
    }
    set best {}
    set best_gap inf
    for {set node $target} {1} {set node [dict get $previous $node]} {
        lassign $node x y
        set inside 0
        foreach box $boxes {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                set inside 1
            }
        }
        set gap [expr {abs([dict get $distance $node] - $half)}]
        if {!$inside && $gap < $best_gap} {
            set best $node
            set best_gap $gap
        }
        if {![dict exists $previous $node]} {
            break
        }
    }
    if {$best eq {}} {
        return {}
    }
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    return [list {*}$best [expr {[dict get $distance $target] / double($micron)}]]
}

proc eco_report {line} {
    global build
    set channel [open $build/reports/6_3_eco.txt a]
    puts $channel $line
    close $channel
}

# Worst func slacks, and the core_clk insertion (latest sink arrival) and
# skew as the timer reports them, by corner. The timer's skew spans its
# early and late arrivals, so it reads larger than the spread of the
# latest arrivals that the clock check holds, which is added at ss.
proc clock_figures {} {
    global corners
    set result [dict create]
    foreach corner $corners {
        utl::teeStringBegin
        report_clock_latency -clocks core_clk -scenes $corner -digits 3
        set log [utl::teeStringEnd]
        if {![regexp {rise -> rise.*?\n\s*([0-9.]+)\s+([0-9.]+) latency\n\s*([0-9.]+) skew} $log -> - insertion skew]} {
            error "eco: no core_clk latency at $corner:\n$log"
        }
        dict set result $corner [dict create setup [worst_slack -max -corner $corner] hold [worst_slack -min -corner $corner] \
            insertion $insertion skew $skew]
    }
    lassign [sink_arrivals] groups
    set times [lsort -real [concat {*}[dict values [dict filter $groups script {group times} {
        expr {$group ni {spi_rx_clk line_clk mgmt_clk}}}]]]]
    dict set result latest [lindex $times end]
    dict set result spread [expr {[lindex $times end] - [lindex $times 0]}]
    return $result
}

proc report_clock_figures {label stage figures} {
    dict for {corner values} [dict remove $figures latest spread] {
        dict with values {
            eco_report [format "%-8s clock %-10s %-13s setup %8.3f ns  hold %8.3f ns  core_clk insertion %6.3f ns  skew %6.3f ns" \
                $label $stage $corner $setup $hold $insertion $skew]
        }
    }
    eco_report [format "%-8s clock %-10s core_clk latest sink %.3f ns and spread of the latest sink arrivals %.3f ns at ss_100C_1v60" \
        $label $stage [dict get $figures latest] [dict get $figures spread]]
}

# The core_clk tree at ss after a repair against the figures before the
# round. The latest sink arrival and the spread of the latest arrivals are
# what the clock check holds against its insertion and skew limits. A
# repair that makes either later or wider, to the picosecond that the report
# gives, fails the stage, whether or not the figure was within its limit
# before. Hold misses stay warnings, since the passes repair them.
proc compare_clock_figures {label stage before after hold_after} {
    set failed {}
    foreach {figure name} {latest insertion spread skew} {
        set was [format %.3f [dict get $before $figure]]
        set now [format %.3f [dict get $after $figure]]
        if {$now > $was} {
            eco_report [format "%-8s clock %-10s FAIL core_clk %s at ss_100C_1v60 %.3f ns, %.3f ns before the round" \
                $label $stage $name $now $was]
            lappend failed $name
        }
    }
    foreach mode {func shift} {
        dict for {corner slacks} [dict get $hold_after $mode] {
            set hold [lindex $slacks 1]
            if {$hold < 0} {
                eco_report [format "%-8s clock %-10s WARNING hold fails in %s at %s: %.3f ns" $label $stage $mode $corner $hold]
            }
        }
    }
    if {[llength $failed]} {
        error "eco: $label made the core_clk [join $failed { and }] at ss worse than before the round, see 6_3_eco.txt"
    }
}

set clock_sizes {1 2 4 8 16}
set clock_min_move 200.0

# A clock net that misses its slew or capacitance limit gets a larger
# driver of the clkbuf family. Where the driver is already a clkbuf_16, the
# balancing delay cells among its loads whose input misses the limit and
# that lie more than clock_min_move along the route move halfway along it.
# A net without such loads gets clkbuf_16s beside its driver, driven from
# the same input, that take the parts of the loads farther from it. Neither
# adds a stage ahead of the loads, where a buffer in series would make them
# later. Returns the splits, each as its near net, far net and buffer, and
# the leaves whose delay cells moved, each as the leaf and the moved cell,
# which trim_moved_leaves then times. Every net that it leaves is named in
# the report with the reason.
proc repair_clock_misses {label misses} {
    global clock_sizes clock_min_move round
    set block [ord::get_db_block]
    set splits {}
    set moved_leaves {}
    dict for {name miss} $misses {
        set net [dict get $miss net]
        set text [format "%-8s clock %s %s %.3f ns at %s (%s, limit %.3f)" $label $name [dict get $miss kind] \
            [dict get $miss value] [dict get $miss pin] [dict get $miss mode] [dict get $miss limit]]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            eco_report "$text, not repaired: driven by a port"
            continue
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sky130_fd_sc_hd__clkbuf_(\d+)$} $master -> size] && $size < [lindex $clock_sizes end]} {
            set larger [lindex $clock_sizes [expr {[lsearch $clock_sizes $size] + 1}]]
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_$larger]
            $inst setDoNotTouch $held
            eco_report "$text, driver [$inst getName] resized from clkbuf_$size to clkbuf_$larger"
            continue
        }
        if {$master ne "sky130_fd_sc_hd__clkbuf_16"} {
            eco_report "$text, not repaired: $master drives it"
            continue
        }

        # A balancing delay cell at the far end of the net whose input
        # misses the limit moves halfway along its routed path, where it
        # drives the rest of the way to its leaf, so that the run is cut in
        # two without a stage added. The diodes nearest to it go with it,
        # since a diode left behind keeps the net's run out to the old place.
        set diodes {}
        set others {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] - x y
                if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
                    lappend diodes [list $x $y [$iterm getInst]]
                } else {
                    lappend others [list $x $y [$iterm getInst]]
                }
            }
        }
        set moved 0
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match *_leaf_*delay* [$load getName]]} {
                continue
            }
            set pin [sta::find_pin "[$load getName]/[[$iterm getMTerm] getName]"]
            if {[get_property $pin slew_max] <= [dict get $miss limit]} {
                continue
            }
            set point [path_midpoint $net $iterm]
            if {![llength $point] || [lindex $point 2] < $clock_min_move} {
                continue
            }
            lassign $point x y length
            lassign [$load getLocation] old_x old_y
            set width [[$load getMaster] getWidth]
            set held [$load isDoNotTouch]
            $load setDoNotTouch 0
            $load setPlacementStatus PLACED
            $load setLocation [expr {$x - $width / 2}] $y
            $load setDoNotTouch $held
            eco_report [format "%s, %s moved from %.1f %.1f to %.1f %.1f um, halfway along its routed path of %.0f um" \
                $text [$load getName] [expr {$old_x / 1000.0}] [expr {$old_y / 1000.0}] [expr {$x / 1000.0}] \
                [expr {$y / 1000.0}] $length]
            incr moved
            set taken 0
            foreach diode $diodes {
                lassign $diode diode_x diode_y cell
                set nearest {}
                set best inf
                foreach other $others {
                    set distance [expr {abs([lindex $other 0] - $diode_x) + abs([lindex $other 1] - $diode_y)}]
                    if {$distance < $best} {
                        set best $distance
                        set nearest [lindex $other 2]
                    }
                }
                if {$nearest eq $load} {
                    $cell setPlacementStatus PLACED
                    $cell setLocation [expr {$x + $width / 2}] $y
                    incr taken
                }
            }
            if {$taken} {
                eco_report [format "%s, %d diodes moved with %s" $text $taken [$load getName]]
            }
            if {[regexp {^(.*_leaf_\d+)_} [$load getName] -> leaf_name]} {
                lappend moved_leaves [list $leaf_name [$load getName]]
            }
        }
        if {$moved} {
            continue
        }

        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
                incr loads
            }
        }
        if {$loads < 2} {
            eco_report "$text, not repaired: a clkbuf_16 drives its one load, which is no delay cell"
            continue
        }

        # The buffer takes the driver's name, so that it is classed with it
        set buffer_name [$inst getName]_split$round
        if {[$block findInst ${buffer_name}_1] ne "NULL"} {
            eco_report "$text, not repaired: ${buffer_name}_1 exists already"
            continue
        }
        foreach buffer [parallel_split $inst $buffer_name] {
            set far [[$buffer findITerm X] getNet]
            if {[$far isDoNotTouch]} {
                lappend ::held $far
            }
            set moved 0
            foreach iterm [$far getITerms] {
                if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
                    incr moved
                }
            }
            eco_report [format "%s, split in parallel by %s (clkbuf_16) beside %s, %d of %d loads to it" \
                $text [$buffer getName] [$inst getName] $moved $loads]
            lappend splits [list $net $far $buffer [dict get $miss limit]]
        }
    }
    return [list $splits $moved_leaves]
}

# A moved delay cell's new run can make its leaf later or earlier. Timed on
# the estimate after the moves, a leaf whose latest sink the move made later
# than before the round loses the delay cell next to it, unless that cell
# moved in this round, or drives more than the leaf (a split), or unless the
# leaf's earliest sink, less that cell's stage from the cell's input to the
# leaf's input and less trim_margin, would come before the earliest sink of
# the leaf's clock before the round (earliest_before, by clock), since its
# spread would then grow. Without the cell the leaf takes a sharper input
# slew, which this estimate leaves out: `make trim-estimate` takes the cell
# out of 40 leaves of the tree database and times them again
# (runs/r16_trim_estimate.txt). Each leaf is taken once, and is named in
# the report with what was done and the figures. Returns the leaves that
# lost a delay cell.
set trim_margin 0.02
proc trim_moved_leaves {label moved_leaves leaves_before earliest_before} {
    global trim_margin
    set block [ord::get_db_block]
    lassign [sink_arrivals] - leaves_now leaf_clocks
    set moved_cells [dict create]
    foreach entry $moved_leaves {
        dict lappend moved_cells [lindex $entry 0] [lindex $entry 1]
    }
    set all_moved [concat {*}[dict values $moved_cells]]
    set trimmed {}
    dict for {leaf_name moved_names} $moved_cells {
        set text [format "%-8s clock %s, whose delay %s %s moved" $label $leaf_name \
            [expr {[llength $moved_names] > 1 ? "cells" : "cell"}] [join $moved_names { and }]]
        set leaf [$block findInst $leaf_name]
        if {$leaf eq "NULL" || ![dict exists $leaves_before $leaf_name] || ![dict exists $leaves_now $leaf_name]} {
            error "eco: $leaf_name, whose delay cell [join $moved_names { and }] moved, has no sink arrivals"
        }
        set clock [dict get $leaf_clocks $leaf_name]
        set was [format %.3f [tcl::mathfunc::max {*}[dict get $leaves_before $leaf_name]]]
        set latest [format %.3f [tcl::mathfunc::max {*}[dict get $leaves_now $leaf_name]]]
        set earliest [tcl::mathfunc::min {*}[dict get $leaves_now $leaf_name]]
        if {$latest <= $was} {
            eco_report "$text, keeps its delay cells: latest sink $latest ns, $was ns before the round"
            continue
        }
        set text "$text, latest sink $latest ns, $was ns before the round"
        set last [leaf_delay $leaf]
        if {$last eq "NULL" || [$last getName] in $all_moved} {
            eco_report "$text, keeps the cell next to it, which moved"
            continue
        }
        set others 0
        foreach iterm [[[$last findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getInst] ne $leaf &&
                [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
                incr others
            }
        }
        if {$others} {
            eco_report "$text, keeps [$last getName], whose net has $others loads besides the leaf"
            continue
        }
        set stage [expr {[get_property [sta::find_pin $leaf_name/A] arrival_max_rise] -
                         [get_property [sta::find_pin [$last getName]/A] arrival_max_rise]}]
        set expected [expr {$earliest - $stage}]
        set floor [dict get $earliest_before $clock]
        if {[format %.3f [expr {$expected - $trim_margin}]] < [format %.3f $floor]} {
            eco_report [format "%s, keeps %s: without its %.3f ns the earliest sink would be about %.3f ns, less %.3f ns of margin before the %s tree's %.3f ns" \
                $text [$last getName] $stage $expected $trim_margin $clock $floor]
            continue
        }
        eco_report [format "%s, %s taken out (%.3f ns), earliest sink then about %.3f ns" \
            $text [$last getName] $stage $expected]
        remove_leaf_delay $leaf $last
        lappend trimmed $leaf_name
    }
    return $trimmed
}

# Slew of both halves of each split on a placement estimate with met1's
# resistance and capacitance, the worst layer that the router can take
proc check_splits_on_met1 {label splits} {
    global corners rc_of_corner layer_rc
    foreach corner $corners {
        lassign [dict get $layer_rc [dict get $rc_of_corner $corner] layers met1] resistance capacitance
        set_wire_rc -corner $corner -clock -resistance $resistance -capacitance $capacitance
    }
    estimate_parasitics -placement
    foreach split $splits {
        lassign $split near far buffer limit
        set upstream 0
        set downstream 0
        foreach iterm [$near getITerms] {
            if {[$iterm isInputSignal]} {
                set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                set upstream [expr {max($upstream, [get_property $pin slew_max])}]
            }
        }
        foreach iterm [$far getITerms] {
            if {[$iterm isInputSignal]} {
                set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                set downstream [expr {max($downstream, [get_property $pin slew_max])}]
            }
        }
        eco_report [format "%-8s clock %s on met1 (placement estimate): worst slew %.3f ns on %s, %.3f ns on %s" \
            $label [$buffer getName] $upstream [$near getName] $downstream [$far getName]]
        if {max($upstream, $downstream) > $limit} {
            eco_report [format "%-8s clock WARNING: a half of the split by %s would miss the %.3f ns limit on met1" \
                $label [$buffer getName] $limit]
        }
    }
    foreach corner $corners {
        set_corner_rc $corner [dict get $rc_of_corner $corner]
    }
}

# ----------------------------------------------------------------------------
# Round
# ----------------------------------------------------------------------------

# A round repairs on the extracted parasitics of all three corners in up to
# three passes. Each pass legalizes its changes and routes them globally,
# and the next pass decides again on the merged parasitics. The changed nets
# and the nets of changed cells then lose their wires, and the checkpoint
# goes to a detailed route in a process of its own. The round after the
# last one only extracts and reports.
set label [expr {$round > $max_rounds ? "final" : "round$round"}]
set status [open $build/eco_${label}_status.txt w]
extract $db_file $label
set before [figures $label]

# The tree on this extraction, which the stage holds against the
# extraction before its first round
set extracted [clock_figures]
report_clock_figures $label extracted $extracted
puts $status [format "%-20s %.3f" latest [dict get $extracted latest]]
puts $status [format "%-20s %.3f" spread [dict get $extracted spread]]

# The figures count slew and capacitance in func mode. A clock net that
# misses in shift mode alone still keeps the round going.
if {$round > $max_rounds || ([clean $before] && ![dict size [clock_misses]])} {
    puts $status [format "%-20s %d" clean [clean $before]]
    close $status
    exit
}

# The repair estimates each net that it changes from an incremental
# global route, so every net gets a global route first. The extraction
# is then read over the estimate. Without this the resizer timed its
# new nets on wire-load models (EST-0027), and put a clkbuf_1 on a
# 38-load SRAM read net in run R3. The previous round's diodes leave
# nets marked for a new estimate (EST-0104), which a placement estimate
# clears.
global_route -congestion_report_file $build/reports/6_3_eco_${label}_congestion.rpt
estimate_parasitics -placement
utl::teeStringBegin
estimate_parasitics -global_routing
set log [utl::teeStringEnd]
read_parasitics $label

# On a database that an earlier round routed, the global route of a few
# nets of that round's changed cells misses a pin (EST-0026), and the
# resizer then stops on the net (RSZ-0074, E4's second round). Those nets
# keep their extracted parasitics and stay out of the repair.
set held {}
foreach {- name} [regexp -all -inline -line {Missing route to pin \S+ in net (\S+)\.$} $log] {
    hold_net $name
}

set cells_before [snapshot]
set nets_before [net_snapshot]
set wired [lmap net [signal_nets] {expr {[$net getWire] eq "NULL" ? [continue] : [$net getName]}}]

# Clock nets come first, so that the hold repair of the passes sees the
# new clock arrivals. The data repair leaves clock nets alone.
set clock_before [clock_figures]
report_clock_figures $label before $clock_before
set misses [clock_misses]
set clock_changed {}
set moved_leaves {}
if {[dict size $misses]} {
    lassign [sink_arrivals] - leaves_before leaf_clocks
    set earliest_before [dict create]
    dict for {leaf_name times} $leaves_before {
        set clock [dict get $leaf_clocks $leaf_name]
        set time [tcl::mathfunc::min {*}$times]
        if {![dict exists $earliest_before $clock] || $time < [dict get $earliest_before $clock]} {
            dict set earliest_before $clock $time
        }
    }
    set cells_clock [snapshot]
    global_route -start_incremental
    lassign [repair_clock_misses $label $misses] splits moved_leaves
    set clock_changed [changed_cells $cells_clock]
    if {[llength $clock_changed]} {
        legalize_changed $cells_clock
    }
    foreach split $splits {
        set box [[lindex $split 2] getBBox]
        eco_report [format "%-8s clock %s placed at %.1f %.1f um" $label [[lindex $split 2] getName] \
            [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
    }
    global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/6_3_eco_${label}_clock_congestion.rpt
    puts "eco $label clock: [dict size $misses] clock nets miss, [llength $clock_changed] cells added or resized"
}
if {[llength $clock_changed]} {
    if {[llength $splits]} {
        check_splits_on_met1 $label $splits
    }
    set nets [nets_of [changed_nets $nets_before] [changed_cells $cells_before]]
    merge_estimates $label ${label}_clock $nets $nets_before $cells_before
    set latest [figures ${label}_clock]
    set clock_after [clock_figures]
    report_clock_figures $label after $clock_after

    # Leaves of moved delay cells, timed on that estimate
    if {[llength $moved_leaves]} {
        global_route -start_incremental
        set trimmed [trim_moved_leaves $label $moved_leaves $leaves_before $earliest_before]
        global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/6_3_eco_${label}_trim_congestion.rpt
        puts "eco $label clock: [llength $trimmed] of [llength $moved_leaves] leaves of moved delay cells lost a delay cell"
        if {[llength $trimmed]} {
            set nets [nets_of [changed_nets $nets_before] [changed_cells $cells_before]]
            merge_estimates $label ${label}_trim $nets $nets_before $cells_before
            set latest [figures ${label}_trim]
            set clock_after [clock_figures]
            report_clock_figures $label trimmed $clock_after
        }
    }
    compare_clock_figures $label after $clock_before $clock_after $latest
    dict for {name miss} [clock_misses] {
        eco_report [format "%-8s clock %s still misses after its repair: %s %.3f ns at %s (%s), on the global route's estimate" \
            $label $name [dict get $miss kind] [dict get $miss value] [dict get $miss pin] [dict get $miss mode]]
    }
}

# The incremental global route ends with -allow_congestion because without
# it the router reroutes, and strips the wires of, every net through an
# overflowed gcell. Each names its congestion report, since without one the
# router wrote the report into the working folder under a control character
# for a name (run R6).
global_route -start_incremental
for {set pass 1} {$pass <= $max_passes} {incr pass} {
    set cells_pass [snapshot]
    repair
    set changed [legalize_changed $cells_pass]
    global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/6_3_eco_${label}_pass_congestion.rpt
    puts "eco $label pass $pass: [llength $changed] cells added or resized"
    if {![llength $changed]} {
        break
    }
    set nets [nets_of [changed_nets $nets_before] [changed_cells $cells_before]]
    merge_estimates $label ${label}_pass$pass $nets $nets_before $cells_before
    set latest [figures ${label}_pass$pass]
    global_route -start_incremental
}
if {$pass > $max_passes} {
    global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/6_3_eco_${label}_pass_congestion.rpt
}

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

# Clock figures on the parasitics that the checkpoint is saved with, which
# every round holds against the figures before it
set clock_saved [clock_figures]
report_clock_figures $label saved $clock_saved
compare_clock_figures $label saved $clock_before $clock_saved [expr {[info exists latest] ? $latest : $before}]

set cells [changed_cells $cells_before]
set touched [nets_of [changed_nets $nets_before] $cells]
set stripped 0
foreach name $wired {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] eq "NULL" && $net ni $touched} {
        incr stripped
    }
}
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

set channel [open $build/eco_${label}_cells.txt w]
foreach inst $cells {
    puts $channel [$inst getName]
}
close $channel

puts $status [format "%-20s %d" clean 0]
puts $status [format "%-20s %d" cells_changed [llength $cells]]
puts $status [format "%-20s %d" nets_changed [llength $touched]]
puts $status [format "%-20s %d" nets_global_route $stripped]
puts $status [format "%-20s %d" nets_held [llength $held]]
close $status
foreach net $held {
    $net setDoNotTouch 0
}
write_db $build/6_3_eco_${label}_repair.odb
