# ============================================================================
# procedures.tcl    common procedures of the OpenROAD stages
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints and checks
# ----------------------------------------------------------------------------

# Reads a mode's SDC and stops on any name that matches nothing
proc read_constraints {sdc} {
    utl::teeStringBegin
    read_sdc $sdc
    set log [utl::teeStringEnd]
    set missing [regexp -all -inline -line {^.*not found.*$} $log]
    if {[llength $missing]} {
        error "$sdc names objects that do not exist:\n[join $missing \n]"
    }
}

# Stops on unconstrained endpoints, unclocked registers and loops. OpenSTA
# also lists an endpoint that only a set_max_delay from an asynchronous
# input bounds, such as a reset synchronizer's first stage, so an endpoint
# counts as open only where no timed path reaches it.
proc check_constrained {} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
    set log [utl::teeStringEnd]
    set open {}
    set listing 0
    foreach line [split $log \n] {
        if {[regexp {^Warning: There are \d+ unconstrained endpoints} $line]} {
            set listing 1
        } elseif {[regexp {^Warning|^Error|^\[} $line]} {
            set listing 0
            lappend open $line
        } elseif {$listing && [regexp {^\s+(\S+)\s*$} $line -> name]} {
            if {![llength [find_timing_paths -to [sta::find_pin $name] -path_delay max]]} {
                lappend open $name
            }
        }
    }
    if {[llength $open]} {
        error "check_setup found unconstrained or unclocked logic:\n[join $open \n]"
    }
}

# Stops on any supply pin that is not on VDD or VSS
proc check_supplies {} {
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
                error "[$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Scan twin of a flop (dfrtp_1 to sdfrtp_1, edfxtp_1 to sedfxtp_1), or the
# name itself for a cell that has none
proc scan_twin {cell} {
    if {[regsub {^sky130_fd_sc_hd__(e?)(df[a-z]+_[0-9]+)$} $cell {sky130_fd_sc_hd__s\1\2} twin]} {
        return $twin
    }
    return $cell
}

# The clock port behind a net, through clock gates and buffers
proc clock_root {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        set input [expr {[[$inst getMaster] getName] eq $::clock_gate ? "CLK" : "A"}]
        set net [[$inst findITerm $input] getNet]
    }
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Liberty of the cells and the SRAM, and the RC estimate, for each corner.
# The SRAM has a typical view only, which the constraints derate.
proc load_corners {corners} {
    global cell_lib_dir sram_lib rc_of_corner dont_use
    if {[info commands set_corner_rc] eq ""} {
        source [expr {[info exists ::env(LAYER_RC)] ? $::env(LAYER_RC) : "flow/layer_rc.tcl"}]
    }
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
        read_liberty -corner $corner $sram_lib
        set_corner_rc $corner [dict get $rc_of_corner $corner]
    }
    set_dont_use $dont_use
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# Runs the router, held to met1 to met4 by set_routing_layers, and returns
# its last count of violations, taken from its own log because the report
# file lists at most 10,000 markers of each type. Every count is left in
# route_counts. The router can stop on an untouched pin whose existing wire
# reaches it from a clip without access point (DRT-1231). With retries left
# the wires of those cells' nets are then removed and the route runs again
# in this session, where it starts from the stopped call's markers, so the
# ECO passes no retries and routes again in a new process. The error then
# names the stopped cells on lines of their own.
proc route_detailed {report {end_iteration 64} {retries 4}} {
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $report -drc_report_iter_step 10 -verbose 1 \
            -droute_end_iter $end_iteration} message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        set pins [lsort -unique [regexp -all -inline -line {Pin \S+ does not have access point} $log]]
        if {![llength $pins]} {
            error $message
        }
        set cells {}
        foreach line $pins {
            regexp {Pin (\S+) does} $line -> pin
            set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ {}} $name]]
            }
            if {$inst eq "NULL"} {
                error "route_detailed: no cell $name behind DRT-1231"
            }
            lappend cells $inst
        }
        if {$attempt > $retries} {
            error "route_detailed: DRT-1231 on [llength $cells] cells\n[join [lmap inst $cells {string cat "stopped " [$inst getName]}] \n]"
        }
        foreach inst $cells {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
            utl::warn DRT 901 "rerouting the nets of [$inst getName] after DRT-1231"
        }
    }
    set ::route_counts [lmap {- count} [regexp -all -inline {Number of violations = (\d+)} $log] {set count}]
    if {![llength $::route_counts]} {
        error "the detailed router's log gives no count of violations"
    }
    return [lindex $::route_counts end]
}

# Resizing can widen a cell that a script placed FIRM, such as a channel
# flop of the pass-through bus, onto its neighbour, and the detailed placer
# moves no FIRM cell (DPL-0033 in run R5). Such cells may move in the
# legalization and are FIRM again afterwards. The clock cells stay put.
proc legalize_cells {} {
    set firm {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM" && ![$inst isDoNotTouch] && ![[$inst getMaster] isBlock]} {
            lappend firm $inst
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement
    foreach inst $firm {
        $inst setPlacementStatus FIRM
    }
}

# The diodes' legalization can leave a tie cell's padding short (a diode
# beside an SRAM's tie cell in run R3's ECO). The placer then moves what
# breaks it, and the nets of every moved cell lose their wires so that the
# next detailed route connects them again.
proc legalize_padding {} {
    if {![catch {check_placement -verbose}]} {
        return
    }
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before $inst [$inst getLocation]
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[dict exists $before $inst] && [dict get $before $inst] eq [$inst getLocation]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    firm_clock_cells
    check_placement -verbose
}

# Diodes on the detailed routes for what check_antennas found, legalized
# around the tie cells' padding, ready for the next detailed route
proc insert_antenna_diodes {} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30
    firm_clock_cells
    legalize_padding
    global_connect
}

# Rounds of diodes and detailed routes while antenna violations remain.
# Longer wires on the lower layers can break rules that held at global
# route, and on detailed routes the repair takes one iteration a round.
proc repair_antenna_rounds {report violations} {
    check_antennas
    for {set round 1} {$round <= 3 && [ant::antenna_violation_count] > 0} {incr round} {
        insert_antenna_diodes
        set violations [route_detailed $report]
        check_antennas
    }
    return $violations
}

# Routing layers and the capacity held back from each, for every global
# route
proc set_grt_layers {} {
    global min_signal_layer max_signal_layer min_clock_layer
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
}
