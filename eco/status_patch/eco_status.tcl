# ============================================================================
# eco_status.tcl    status logic patch on a routed database
# ============================================================================
#
# Not part of the build or of CI, and not run at this commit: this status
# patch of a layout routed before commit a54bfe3 is kept for reference. It
# runs at commit 09db44d, from flow/, where the route stage of the Makefile
# called it when PATCH_FROM was given (run R14).

# Copies the fan-in cones of the 16 stat_core flops from a synthesized
# netlist (flow/eco_status_cone.py) into a routed database, drives the head
# of each flop's buffered D path from the copy, and removes the old logic
# that is left without loads. Register names match between the netlists;
# gate and net names do not, so each copied cell and net gets a name of its
# own. The touched nets lose their wires and are routed globally, and the
# detailed route follows in flow/eco_route.tcl.

source flow/settings.tcl
source flow/procedures.tcl
source flow/clock_balance.tcl
set_thread_count $threads

read_db $::env(PATCH_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_placement_padding -masters $tie_cell -left 1 -right 1
dict for {layer adjustment} {met1 0.35 met2 0.25 met3 0.10 met4 0.10} {
    set_global_routing_layer_adjustment $layer $adjustment
}

proc fail {message} {
    error "eco_status: $message"
}

# Database name of a register of the synthesized netlist
proc register {name} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [string trimleft $name \\]]]
    if {$inst eq "NULL"} {
        fail "no register $name in the database"
    }
    return $inst
}

proc plain {name} {
    return [regsub -all {[^A-Za-z0-9_]} [string trimleft $name \\_] _]
}

proc pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        fail "[$inst getName] has no pin $name"
    }
    return $iterm
}

proc is_buffer {inst} {
    return [regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]
}

proc is_logic {inst} {
    set master [$inst getMaster]
    return [expr {[$master getType] eq "CORE" && ![$master isSequential] \
        && ![regexp {__(diode|tapvpwrvgnd|decap|fill|conb)} [$master getName]]}]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Loads of a net other than diodes
proc loads {net} {
    set result {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
            lappend result $iterm
        }
    }
    return [concat $result [$net getBTerms]]
}

# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

set cells {}
set leaves [dict create]
set roots {}
set channel [open $::env(PATCH_CONES)]
foreach line [split [read $channel] \n] {
    set fields [split [string trim $line] " "]
    switch -- [lindex $fields 0] {
        cell {
            lappend cells [lrange $fields 1 end]
        }
        leaf {
            lassign $fields - net flop pin_name
            dict set leaves $net [[pin [register $flop] $pin_name] getNet]
        }
        root {
            lappend roots [lrange $fields 1 2]
        }
        port - "" {
            if {[lindex $fields 0] eq "port"} {
                fail "a cone reaches a port ([lindex $fields 1]), which the patch does not join"
            }
        }
        default {
            fail "unreadable cone line: $line"
        }
    }
}
close $channel
if {[llength $roots] != 16 || ![llength $cells]} {
    fail "[llength $roots] roots and [llength $cells] cells read, 16 roots expected"
}

global_route -congestion_report_file $build/reports/6_3_eco_status_congestion.rpt
global_route -start_incremental

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getPlacementStatus]
}

# Head of each status flop's D path: the net that the first cell other than
# a buffer drives
set heads [dict create]
foreach root $roots {
    lassign $root flop -
    set inst [register $flop]
    set net [[pin $inst D] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            fail "the D path of [$inst getName] has no driver"
        }
        if {![is_buffer [$driver getInst]]} {
            break
        }
        set net [[pin [$driver getInst] A] getNet]
    }
    dict set heads $flop [list $net $driver]
}

# Port and depth of each copied cell, from the roots back
set driver_of [dict create]
foreach cell $cells {
    foreach field [lrange $cell 2 end] {
        set split [string first = $field]
        if {[string range $field 0 [expr {$split - 1}]] in {X Y}} {
            dict set driver_of [string range $field [expr {$split + 1}] end] $cell
        }
    }
}
set place_of [dict create]
set queue {}
foreach root $roots {
    lassign $root flop net
    regexp {stat_core\[(\d+)\]} $flop -> bit
    lappend queue [list $net [expr {$bit / 2}] 0]
}
while {[llength $queue]} {
    lassign [lindex $queue 0] net port depth
    set queue [lrange $queue 1 end]
    if {![dict exists $driver_of $net]} {
        continue
    }
    set cell [dict get $driver_of $net]
    set name [lindex $cell 0]
    if {[dict exists $place_of $name]} {
        continue
    }
    dict set place_of $name [list $port $depth]
    foreach field [lrange $cell 2 end] {
        set split [string first = $field]
        if {[string range $field 0 [expr {$split - 1}]] ni {X Y}} {
            lappend queue [list [string range $field [expr {$split + 1}] end] $port [expr {$depth + 1}]]
        }
    }
}

# The old driver of each head is cut off, and the cone's root drives it
set dropped {}
set head_of_root [dict create]
foreach root $roots {
    lassign $root flop net
    if {[dict exists $leaves $net]} {
        fail "the cone of $flop is a register output"
    }
    lassign [dict get $heads $flop] head driver
    $driver disconnect
    regexp {stat_core\[(\d+)\]} $flop -> bit
    lappend dropped [list [[$driver getInst] getName] [expr {$bit / 2}]]
    dict set head_of_root $net $head
}

# Copies
set new_nets [dict create]
set touched {}
proc cone_net {net} {
    global leaves new_nets head_of_root block touched
    if {[dict exists $leaves $net]} {
        set result [dict get $leaves $net]
    } elseif {[dict exists $head_of_root $net]} {
        set result [dict get $head_of_root $net]
    } else {
        if {![dict exists $new_nets $net]} {
            dict set new_nets $net [odb::dbNet_create $block "eco_status_net_[plain $net]"]
        }
        set result [dict get $new_nets $net]
    }
    lappend touched [$result getName]
    return $result
}

set added {}
foreach cell $cells {
    set name [lindex $cell 0]
    set master [$db findMaster [lindex $cell 1]]
    if {$master eq "NULL"} {
        fail "no master [lindex $cell 1]"
    }
    set inst [odb::dbInst_create $block $master "eco_status_[plain $name]"]
    if {$inst eq "NULL"} {
        fail "cell eco_status_[plain $name] could not be made"
    }
    foreach field [lrange $cell 2 end] {
        set split [string first = $field]
        [pin $inst [string range $field 0 [expr {$split - 1}]]] connect [cone_net [string range $field [expr {$split + 1}] end]]
    }
    if {![dict exists $place_of $name]} {
        fail "cell $name is reached by no root"
    }
    lappend added [$inst getName]
}
dict for {net head} $head_of_root {
    if {[$head getFirstOutput] eq "NULL"} {
        fail "no copied cell drives [$head getName]"
    }
}

# ----------------------------------------------------------------------------
# Old logic
# ----------------------------------------------------------------------------

# Cells of the old cones whose outputs drive nothing are removed, with the
# diodes on their output nets, back to the registers
set removed 0
set diodes 0
set old_sites [dict create]
set queued [dict create]
set queue {}
foreach entry $dropped {
    lassign $entry name port
    lappend queue [list $name $port 0]
    dict set queued $name 1
}
while {[llength $queue]} {
    lassign [lindex $queue 0] name port depth
    set queue [lrange $queue 1 end]
    dict unset queued $name
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![is_logic $inst]} {
        continue
    }
    set output [output_of $inst]
    set out_net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    if {$out_net ne "NULL" && [llength [loads $out_net]]} {
        continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [[$iterm getNet] getName]
        }
    }
    dict lappend old_sites $port [list $depth {*}[$inst getLocation]]
    odb::dbInst_destroy $inst
    incr removed
    if {$out_net ne "NULL"} {
        foreach iterm [$out_net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
            incr diodes
        }
        odb::dbNet_destroy $out_net
    }
    foreach input $inputs {
        set net [$block findNet $input]
        if {$net eq "NULL"} {
            continue
        }
        lappend touched $input
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && ![dict exists $queued [[$driver getInst] getName]]} {
            dict set queued [[$driver getInst] getName] 1
            lappend queue [list [[$driver getInst] getName] $port [expr {$depth + 1}]]
        }
    }
}
puts "eco_status: [llength $added] cells copied, $removed old cells and $diodes diodes removed"

# Behind each head, through its buffers, only status flops and copied cells
# may load the new logic
set copied [dict create]
foreach name $added {
    dict set copied $name 1
}
dict for {net head} $head_of_root {
    set stack [list $head]
    while {[llength $stack]} {
        set current [lindex $stack 0]
        set stack [lrange $stack 1 end]
        if {[llength [$current getBTerms]]} {
            fail "[$current getName] behind the head [$head getName] reaches a port"
        }
        foreach iterm [loads $current] {
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend stack [[output_of $inst] getNet]
            } elseif {![dict exists $copied [$inst getName]] && ![regexp {^stat_core\\\[\d+\\\]\$_DFF} [$inst getName]]} {
                fail "[$inst getName] on [$current getName], behind the head [$head getName], is neither a status flop nor a copied cell"
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Placement and global route
# ----------------------------------------------------------------------------

# The copied cells of each port stand on a grid of 8 um around the mean of
# the port's own registers among their inputs (fill and fifo_eligible),
# in order of depth from the status flops, and the legalizer takes each to
# the nearest free site. The level registers and the heads are far away
# and only reach the cluster by one net each, which the ECO stage repairs.
# At the mean of their nets' other pins the cells of a chain spread over
# the die (setup -43.7 ns at ss on the patch's extraction), and on the
# sites of the old logic matched by depth they zig-zagged 600 um between
# the fill and level registers (-30.8 ns on the global route's estimate).
set moving [dict create]
foreach name $added {
    dict set moving $name 1
}
set grid [expr {8 * $micron}]
for {set port 0} {$port < 8} {incr port} {
    set copies {}
    set sum_x 0
    set sum_y 0
    set count 0
    dict for {name place} $place_of {
        if {[lindex $place 0] != $port} {
            continue
        }
        set inst [$block findInst "eco_status_[plain $name]"]
        lappend copies [list $inst [lindex $place 1]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm isOutputSignal]} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && [[[$driver getInst] getMaster] isSequential] \
                    && ![string match *_level* [[$driver getInst] getName]]} {
                lassign [[$driver getInst] getLocation] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
    }
    if {!$count} {
        fail "the cones of port $port read no fill or fifo_eligible register"
    }
    set side [expr {int(ceil(sqrt([llength $copies])))}]
    set index 0
    foreach copy [lsort -integer -index 1 $copies] {
        set x [expr {$sum_x / $count + ($index % $side - $side / 2) * $grid}]
        set y [expr {$sum_y / $count + ($index / $side - $side / 2) * $grid}]
        [lindex $copy 0] setLocation $x $y
        [lindex $copy 0] setPlacementStatus PLACED
        incr index
    }
}
foreach name $added {
    if {[[$block findInst $name] getPlacementStatus] ne "PLACED"} {
        fail "$name was given no site"
    }
}
foreach inst [$block getInsts] {
    if {![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        $inst setPlacementStatus [dict get $before $name]
    }
}
firm_clock_cells
check_placement -verbose
global_connect
check_supplies

set routed 0
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr routed
}
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/6_3_eco_status_congestion.rpt

# Clock nets, which the patch's route must leave as they are
set channel [open $::env(PATCH_CLOCKS) w]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        puts $channel [$net getName]
    }
}
close $channel

set channel [open $::env(PATCH_CELLS) w]
foreach name $added {
    puts $channel $name
}
close $channel
write_db $::env(PATCH_OUT)
puts "eco_status: $routed nets to route"
