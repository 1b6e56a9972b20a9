# ============================================================================
# eco_status.tcl    status logic patch on a routed database
# ============================================================================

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
# a buffer drives. Each copied cell is put at the head's driver of the port
# that reaches it first, and the legalizer spreads them.
set heads [dict create]
set places [dict create]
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
    regexp {stat_core\[(\d+)\]} $flop -> bit
    if {![dict exists $places [expr {$bit / 2}]]} {
        dict set places [expr {$bit / 2}] [[$driver getInst] getLocation]
    }
}

set owner [dict create]
foreach root $roots {
    lassign $root flop net
    regexp {stat_core\[(\d+)\]} $flop -> bit
    dict set owner $net [expr {$bit / 2}]
}
set cell_of_output [dict create]
foreach cell $cells {
    foreach field [lrange $cell 2 end] {
        set net [string range $field [expr {[string first = $field] + 1}] end]
        dict lappend cell_of_output $net $cell
    }
}
set place_of [dict create]
set queue [dict keys $owner]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set port [dict get $owner $net]
    if {![dict exists $cell_of_output $net]} {
        continue
    }
    foreach cell [dict get $cell_of_output $net] {
        set name [lindex $cell 0]
        if {[dict exists $place_of $name]} {
            continue
        }
        dict set place_of $name $port
        foreach field [lrange $cell 2 end] {
            set input [string range $field [expr {[string first = $field] + 1}] end]
            if {![dict exists $owner $input]} {
                dict set owner $input $port
                lappend queue $input
            }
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
    lappend dropped [$driver getInst]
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
    lassign [dict get $places [dict get $place_of $name]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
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
set queue [lmap inst $dropped {$inst getName}]
while {[llength $queue]} {
    set inst [$block findInst [lindex $queue 0]]
    set queue [lrange $queue 1 end]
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
    odb::dbInst_destroy $inst
    incr removed
    if {$out_net ne "NULL"} {
        foreach iterm [$out_net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
            incr diodes
        }
        odb::dbNet_destroy $out_net
    }
    foreach name $inputs {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        lappend touched $name
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [lsearch -exact $queue [[$driver getInst] getName]] < 0} {
            lappend queue [[$driver getInst] getName]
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

# Each copied cell goes to the mean of the centres of its nets' other pins,
# ten times over, before legalization. Nets of more than 12 pins (the level
# registers) pull nowhere. Left in one cluster at the head, the cones drew
# over 2,900 shorts from the router.
set moving [dict create]
foreach name $added {
    dict set moving $name 1
}
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
for {set pass 0} {$pass < 10} {incr pass} {
    foreach name $added {
        set inst [$block findInst $name]
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set others [lsearch -all -inline -not -exact [lmap other [$net getITerms] {$other getInst}] $inst]
            if {![llength $others] || [llength $others] > 12} {
                continue
            }
            foreach other $others {
                lassign [centre $other] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} {
            set width [[$inst getMaster] getWidth]
            set height [[$inst getMaster] getHeight]
            $inst setLocation [expr {$sum_x / $count - $width / 2}] [expr {$sum_y / $count - $height / 2}]
        }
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

set channel [open $::env(PATCH_CELLS) w]
foreach name $added {
    puts $channel $name
}
close $channel
write_db $::env(PATCH_OUT)
puts "eco_status: $routed nets to route"
