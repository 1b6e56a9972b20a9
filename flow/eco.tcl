# ============================================================================
# eco.tcl    timing and electrical repair of the routed spi4rx on extracted
#            parasitics, with the changed nets routed again
# ============================================================================

source flow/settings.tcl
source flow/procedures.tcl
source flow/clock_balance.tcl
set_thread_count $threads

read_db $build/6_2_route.odb
set block [ord::get_db_block]

set fast_lib $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner slow $sram_lib
read_liberty -corner fast $fast_lib
read_liberty -corner fast $sram_lib
set_dont_use $dont_use

source $platform/setRC.tcl
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock met3-$max_signal_layer
set_placement_padding -masters $tie_cell -left 1 -right 1

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The kit's extraction rules give one RC corner, read for both corners.
# Extraction runs in a session of its own: in this one, OpenRCX reorders the
# wires, and the detailed router then stopped on a wire that it could not
# read (DRT-1010).
proc extract {db name} {
    global build
    exec env DESIGN_DB=$db SPEF=$build/$name.spef openroad -exit -no_init flow/extract.tcl \
        > $build/logs/6_3_$name.log 2>@1
    read_spef -corner slow $build/$name.spef
    read_spef -corner fast $build/$name.spef
}

proc report_slack {label} {
    global build
    set report [open $build/reports/6_3_eco.txt a]
    foreach corner {slow fast} {
        puts $report [format "%-7s %-5s setup %8.3f ns  hold %8.3f ns  setup total %10.3f ns  hold total %10.3f ns" \
            $label $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] \
            [total_negative_slack -max -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    close $report
}

file delete $build/reports/6_3_eco.txt
extract $build/6_2_route.odb eco_before
report_slack before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Each cell's master, place and status, and each net's pins, before the
# repair. Pin swaps, clones and removed buffers rewire nets without moving a
# cell, so a net whose pins differ afterwards counts as changed too.
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

proc signal_nets {} {
    return [lsearch -all -inline -not -regexp [lmap net [[ord::get_db_block] getNets] \
        {expr {[$net getSigType] in {POWER GROUND} ? "" : $net}}] {^$}]
}

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set pins_before [dict create]
foreach net [signal_nets] {
    dict set pins_before [$net getName] [net_pins $net]
}

unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
read_constraints constraints/func.sdc
repair_timing -setup -setup_margin 0.0 -skip_buffering
repair_timing -hold -hold_margin 0.02
unset_case_analysis [get_ports scan_en]
read_constraints constraints/shift.sdc
repair_timing -hold -hold_margin 0.02
read_constraints constraints/func.sdc

# Only new and resized cells move in the legalization; the others are held
# where they are routed, and get their status back afterwards.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        $inst setPlacementStatus [lindex [dict get $before $name] 2]
    }
}
firm_clock_cells
check_placement -verbose
global_connect
check_supplies

# Nets on any cell that is new, resized or moved, and nets whose pins
# changed, need new routes
set nets [dict create]
foreach net [signal_nets] {
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set nets $name $net
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
puts "eco: [llength $changed] cells added or resized, [dict size $nets] nets changed"

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------

# A detailed route of only the changed nets stopped with DRT-1231 on a pin
# of an untouched flop beside the new cells (run R1). So every signal wire
# is removed, and the design is routed again from a new global route, with
# the global-route stage's layer adjustments.
proc route_detailed {} {
    global build
    utl::teeStringBegin
    detailed_route -output_drc $build/reports/6_3_eco_drc.rpt -drc_report_iter_step 10 -verbose 1
    set log [utl::teeStringEnd]
    set counts [regexp -all -inline {Number of violations = (\d+)} $log]
    if {![llength $counts]} {
        error "the detailed router's log gives no count of violations"
    }
    return [lindex $counts end]
}

if {[dict size $nets]} {
    foreach net [signal_nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    foreach {layer adjustment} {met1 0.35 met2 0.25 met3 0.10 met4 0.10} {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    pin_access
    global_route -congestion_report_file $build/reports/6_3_eco_congestion.rpt
}

# With nothing changed the detailed route is left as it is, with the route
# stage's count of violations
if {[dict size $nets]} {
    set violations [route_detailed]
} elseif {![regexp -line {^drc_violations\s+(\d+)$} [read [open $build/reports/6_2_route.txt]] -> violations]} {
    error "$build/reports/6_2_route.txt gives no count of violations"
}
check_antennas
for {set round 1} {$round <= 3 && [ant::antenna_violation_count] > 0} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30
    firm_clock_cells
    check_placement -verbose
    global_connect
    set violations [route_detailed]
    check_antennas
}
set antennas [ant::antenna_violation_count]

write_db $build/6_3_eco.odb
extract $build/6_3_eco.odb eco_after
report_slack after
set report [open $build/reports/6_3_eco.txt a]
puts $report [format "%-20s %d" cells_changed [llength $changed]]
puts $report [format "%-20s %d" nets_changed [dict size $nets]]
puts $report [format "%-20s %d" drc_violations $violations]
puts $report [format "%-20s %d" antenna_violations $antennas]
close $report
