# ============================================================================
# clock_balance.tcl    core_clk sink arrivals and leaf balancing
# ============================================================================

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

# Clusters of items {x y object}, x and y in database units, of up to size
# items within span microns, cut by recursive bisection across the longer
# side
proc cluster {items size span} {
    set count [llength $items]
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {$count <= 1 || ($count <= $size && max($width, $height) <= $span * $dbu)} {
        return [list $items]
    }
    set parts [expr {max(2, int(ceil(double($count) / $size)))}]
    set items [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    set cut [expr {round(double($count) * ($parts / 2) / $parts)}]
    return [concat [cluster [lrange $items 0 [expr {$cut - 1}]] $size $span] \
        [cluster [lrange $items $cut end] $size $span]]
}

proc centroid {items} {
    set sum_x 0
    set sum_y 0
    foreach item $items {
        incr sum_x [lindex $item 0]
        incr sum_y [lindex $item 1]
    }
    return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# ----------------------------------------------------------------------------
# Sink arrivals
# ----------------------------------------------------------------------------

# Regional gate behind a clock net, or "ungated"
proc clock_group {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ungated
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq $::clock_gate} {
            return [lindex [split [$inst getName] .] 0]
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Sink arrivals at ss by group, and of core_clk and spi_rx_clk by leaf
# buffer with the leaf's clock
proc sink_arrivals {} {
    global block
    set groups [dict create]
    set leaves [dict create]
    set leaf_clocks [dict create]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal]} {
                continue
            }
            if {!($pin in {clk0 clk1} || ($pin eq "CLK" && [$inst findITerm Q] ne "NULL"))} {
                continue
            }
            set clock [clock_root $net]
            set group [expr {$clock eq "core_clk" ? [clock_group $net] : $clock}]
            set time [get_property [sta::find_pin "[$inst getName]/$pin"] arrival_max_rise]
            dict lappend groups $group $time
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                error "[$net getName] at [$inst getName]/$pin has no driver"
            }
            if {$clock in {core_clk spi_rx_clk}} {
                dict lappend leaves [[$driver getInst] getName] $time
                dict set leaf_clocks [[$driver getInst] getName] $clock
            }
        }
    }
    return [list $groups $leaves $leaf_clocks]
}

proc report_arrivals {groups} {
    foreach gate $::gates {
        puts [format "arrival %-10s clock pin %.3f" $gate [get_property [get_pins $gate.gate/CLK] arrival_max_rise]]
    }
    dict for {group times} $groups {
        set times [lsort -real $times]
        puts [format "arrival %-10s %5d sinks  %.3f to %.3f, median %.3f" $group [llength $times] \
            [lindex $times 0] [lindex $times end] [lindex $times [expr {[llength $times] / 2}]]]
    }
}

# ----------------------------------------------------------------------------
# Leaf balancing
# ----------------------------------------------------------------------------

proc connect_supplies {inst} {
    set block [ord::get_db_block]
    foreach iterm [$inst getITerms] {
        switch [$iterm getSigType] {
            POWER  { $iterm connect [$block findNet VDD] }
            GROUND { $iterm connect [$block findNet VSS] }
        }
    }
}

# Takes out the delay cell that drives a leaf, whose input net the leaf
# takes back
proc remove_leaf_delay {leaf delay} {
    set input [[$delay findITerm A] getNet]
    set output [[$delay findITerm X] getNet]
    set held [$leaf isDoNotTouch]
    $leaf setDoNotTouch 0
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $input
    $leaf setDoNotTouch $held
    $delay setDoNotTouch 0
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output
}

# Leaves whose sinks are clocked more than the skew target before the latest
# sink of their clock (core_clk or spi_rx_clk) are slowed by a delay cell
# ahead of the leaf, one more each round while they stay early. The leaves
# keep their clkbuf_16, because leaves sized down to clkbuf_8 broke
# sign-off's 150 ps sink slew at tt (run T1). The delay cell that takes the
# leaf's place on the root net is a clkbuf_16 (about 0.3 ns at ss), so that
# the root net still ends on the leaf's input and gate area. A clkbuf_2
# there, with a quarter of the gate, drew up to 134 antenna diodes onto a
# long root net. The ones behind it are clkbuf_2 (about 0.2 ns).
#
# The latest arrival of each clock in the first round is the ceiling of
# every later round. A step can be longer than the skew target, and a leaf
# that the last round's delay cell took past the ceiling loses that cell
# again and is left early. Leaves named in skip are left as they are.
# Returns the delay cells that it added.
proc balance_leaves {skew_target suffix estimate {skip {}}} {
    set block [ord::get_db_block]
    set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
    set first_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
    set added [dict create]
    set last [dict create]
    set left 0
    for {set round 1} {1} {incr round} {
        lassign [sink_arrivals] groups leaves leaf_clocks
        if {$round == 1} {
            set ceiling [dict create]
            dict set ceiling core_clk [tcl::mathfunc::max {*}[concat {*}[dict values [dict filter $groups script {group times} {
                expr {$group ni {spi_rx_clk line_clk mgmt_clk}}}]]]]
            dict set ceiling spi_rx_clk [tcl::mathfunc::max {*}[dict get $groups spi_rx_clk]]
        }
        set reverted 0
        dict for {name delay} $last {
            if {[tcl::mathfunc::max {*}[dict get $leaves $name]] > [dict get $ceiling [dict get $leaf_clocks $name]]} {
                dict unset added [$delay getName]
                remove_leaf_delay [$block findInst $name] $delay
                lappend skip $name
                incr left
                incr reverted
            }
        }
        if {$reverted} {
            {*}$estimate
            lassign [sink_arrivals] groups leaves leaf_clocks
        }
        set last [dict create]
        if {$round > 12} {
            break
        }
        dict for {name times} $leaves {
            set floor [expr {[dict get $ceiling [dict get $leaf_clocks $name]] - $skew_target}]
            if {[tcl::mathfunc::min {*}$times] >= $floor || ![string match *_leaf_* $name] || $name in $skip} {
                continue
            }
            set leaf [$block findInst $name]
            set held [$leaf isDoNotTouch]
            $leaf setDoNotTouch 0
            set input [[$leaf findITerm A] getNet]
            set master [expr {[leaf_delay $leaf] eq "NULL" ? $first_master : $delay_master}]
            set delay [odb::dbInst_create $block $master ${name}_${suffix}$round]
            $delay setLocation {*}[$leaf getLocation]
            $delay setPlacementStatus PLACED
            set net [odb::dbNet_create $block ${name}_${suffix}ed$round]
            $net setSigType CLOCK
            [$leaf findITerm A] disconnect
            [$leaf findITerm A] connect $net
            [$delay findITerm X] connect $net
            [$delay findITerm A] connect $input
            $leaf setDoNotTouch $held
            connect_supplies $delay
            $delay setDoNotTouch 1
            dict set added [$delay getName] $delay
            dict set last $name $delay
        }
        puts [format "balance round %d: ceiling %.3f (core_clk), %.3f (spi_rx_clk), %d leaves slowed, %d steps past the ceiling taken back" \
            $round [dict get $ceiling core_clk] [dict get $ceiling spi_rx_clk] [dict size $last] $reverted]
        if {![dict size $last]} {
            break
        }
        {*}$estimate
    }
    if {$round > 12} {
        utl::warn CTS 901 "balancing ended after 12 rounds with leaves still early"
    }
    if {$left} {
        puts "balance: $left leaves left early, since one more step would have taken them past the ceiling"
    }
    return [dict values $added]
}

# ----------------------------------------------------------------------------
# Late side of the core_clk tree
# ----------------------------------------------------------------------------

# Splits a clkbuf_16's loads in parallel. The loads are cut by recursive
# bisection across the longer side into parts of at most half of them
# within 250 um. The part nearest the driver stays on it, and each other
# part gets a clkbuf_16 of its own beside it, driven from the same input,
# named name_1, name_2 and so on. No stage is added. Each diode goes with
# the load nearest to it, since the antenna repair places a diode beside
# the gate that it protects. Returns the new buffers.
proc parallel_split {inst name} {
    set block [ord::get_db_block]
    set net [[$inst findITerm X] getNet]
    set input [[$inst findITerm A] getNet]
    set items {}
    set diodes {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
            lappend diodes $iterm
        } else {
            lassign [$iterm getAvgXY] - x y
            lappend items [list $x $y $iterm]
        }
    }
    if {[llength $items] < 2} {
        error "parallel_split: [$inst getName] has [llength $items] load"
    }
    lassign [$inst getLocation] x y
    set parts {}
    foreach part [cluster $items [expr {([llength $items] + 1) / 2}] 250] {
        lassign [centroid $part] part_x part_y
        lappend parts [list [expr {abs($part_x - $x) + abs($part_y - $y)}] $part]
    }
    set parts [lsort -integer -index 0 $parts]

    # Part of each load, the driver's own part being 0
    set part_of [dict create]
    set index 0
    foreach entry $parts {
        foreach item [lindex $entry 1] {
            dict set part_of [lindex $item 2] $index
        }
        incr index
    }
    set moves {}
    foreach diode $diodes {
        lassign [$diode getAvgXY] - diode_x diode_y
        set nearest {}
        set best inf
        foreach item $items {
            set distance [expr {abs([lindex $item 0] - $diode_x) + abs([lindex $item 1] - $diode_y)}]
            if {$distance < $best} {
                set best $distance
                set nearest [lindex $item 2]
            }
        }
        lappend moves [list $diode [dict get $part_of $nearest]]
    }

    # New drivers, with the loads and diodes of their parts
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    set input_held [$input isDoNotTouch]
    $input setDoNotTouch 0
    set added {}
    set part_nets [list $net]
    set k 0
    foreach entry [lrange $parts 1 end] {
        set part_name ${name}_[incr k]
        if {[$block findInst $part_name] ne "NULL" || [$block findNet ${part_name}_clk] ne "NULL"} {
            error "parallel_split: $part_name exists already"
        }
        set buffer [odb::dbInst_create $block [$inst getMaster] $part_name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set part_net [odb::dbNet_create $block ${part_name}_clk]
        $part_net setSigType CLOCK
        foreach item [lindex $entry 1] {
            set iterm [lindex $item 2]
            set load [$iterm getInst]
            set held [$load isDoNotTouch]
            $load setDoNotTouch 0
            $iterm disconnect
            $iterm connect $part_net
            $load setDoNotTouch $held
        }
        [$buffer findITerm A] connect $input
        [$buffer findITerm X] connect $part_net
        connect_supplies $buffer
        $buffer setDoNotTouch 1
        lappend added $buffer
        lappend part_nets $part_net
    }
    foreach move $moves {
        lassign $move diode index
        if {$index} {
            set cell [$diode getInst]
            set held [$cell isDoNotTouch]
            $cell setDoNotTouch 0
            $diode disconnect
            $diode connect [lindex $part_nets $index]
            $cell setDoNotTouch $held
        }
    }
    foreach part_net $part_nets {
        $part_net setDoNotTouch $net_held
    }
    $input setDoNotTouch $input_held
    return $added
}

# Core_clk root buffers whose loads see more than slew_limit at ss are split
# in parallel. A leaf behind 0.75 ns of slew takes about 0.5 ns at ss,
# against 0.3 ns behind a sharp edge, so slow root nets hold the latest
# sinks of the tree. Returns the buffers that it added.
proc split_slow_roots {slew_limit} {
    set block [ord::get_db_block]
    set added {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match *_root_* $name] || [string match *_root_*_* $name] ||
            [[$inst getMaster] getName] ne "sky130_fd_sc_hd__clkbuf_16" ||
            [clock_root [[$inst findITerm A] getNet]] ne "core_clk"} {
            continue
        }
        set slew 0
        set loads 0
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
                set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                set slew [expr {max($slew, [get_property $pin slew_max])}]
                incr loads
            }
        }
        if {$slew <= $slew_limit || $loads < 2} {
            continue
        }
        set parts [parallel_split $inst ${name}_part]
        lappend added {*}$parts
        puts [format "split %s: %.3f ns of slew at its loads, %d loads, %d new drivers" $name $slew $loads [llength $parts]]
    }
    return $added
}

# A balancing delay cell that drives a leaf, or NULL
proc leaf_delay {leaf} {
    set driver [[[$leaf findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        return NULL
    }
    set inst [$driver getInst]
    if {![string match "[$leaf getName]_*delay*" [$inst getName]]} {
        return NULL
    }
    return $inst
}

# Core_clk leaves that a balancing delay cell makes later than every leaf
# without one lose the delay cell next to them. The repair and the diodes
# that come after a balancing can make such a leaf the latest of the tree.
# Returns the leaves that lost a delay cell.
proc trim_late_leaves {} {
    set block [ord::get_db_block]
    lassign [sink_arrivals] groups leaves leaf_clocks
    set ceiling 0
    dict for {name times} $leaves {
        if {[dict get $leaf_clocks $name] eq "core_clk" && [string match *_leaf_* $name] &&
            [leaf_delay [$block findInst $name]] eq "NULL"} {
            set ceiling [expr {max($ceiling, [tcl::mathfunc::max {*}$times])}]
        }
    }
    set trimmed {}
    dict for {name times} $leaves {
        if {[dict get $leaf_clocks $name] ne "core_clk" || ![string match *_leaf_* $name]} {
            continue
        }
        set leaf [$block findInst $name]
        set delay [leaf_delay $leaf]
        if {$delay eq "NULL" || [tcl::mathfunc::max {*}$times] <= $ceiling} {
            continue
        }
        puts [format "trim %s: %.3f ns against %.3f ns, %s taken out" $name \
            [tcl::mathfunc::max {*}$times] $ceiling [$delay getName]]
        remove_leaf_delay $leaf $delay
        lappend trimmed $name
    }
    puts [format "trim: latest leaf without a delay cell %.3f ns, %d leaves trimmed" $ceiling [llength $trimmed]]
    return $trimmed
}

# repair_antennas and the detailed placer leave the cells that they move
# PLACED, the clock tree's too, which stay FIRM from the tree stage on
proc firm_clock_cells {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
        }
    }
}
