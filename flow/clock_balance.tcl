# ============================================================================
# clock_balance.tcl    core_clk sink arrivals and leaf balancing
# ============================================================================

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

# Leaves whose sinks are clocked more than the skew target before the latest
# sink of their clock (core_clk or spi_rx_clk) are slowed by a clkbuf_2
# ahead of the leaf, about 0.2 ns at ss, one more each round while they
# stay early. The leaves keep their clkbuf_16, because leaves sized down to
# clkbuf_8 broke sign-off's 150 ps sink slew at tt (run T1). Nothing is made
# faster, so the latest arrival stays where the trees put it. Returns the
# delay cells that it added.
proc balance_leaves {skew_target suffix estimate} {
    set block [ord::get_db_block]
    set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
    set added {}
    for {set round 1} {$round <= 12} {incr round} {
        lassign [sink_arrivals] groups leaves leaf_clocks
        set latest [dict create]
        dict set latest core_clk [tcl::mathfunc::max {*}[concat {*}[dict values [dict filter $groups script {group times} {
            expr {$group ni {spi_rx_clk line_clk mgmt_clk}}}]]]]
        dict set latest spi_rx_clk [tcl::mathfunc::max {*}[dict get $groups spi_rx_clk]]
        set slowed 0
        dict for {name times} $leaves {
            set floor [expr {[dict get $latest [dict get $leaf_clocks $name]] - $skew_target}]
            set deficit [expr {$floor - [tcl::mathfunc::min {*}$times]}]
            if {$deficit <= 0 || ![string match *_leaf_* $name]} {
                continue
            }
            set leaf [$block findInst $name]
            set held [$leaf isDoNotTouch]
            $leaf setDoNotTouch 0
            set input [[$leaf findITerm A] getNet]
            set delay [odb::dbInst_create $block $delay_master ${name}_${suffix}$round]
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
            lappend added $delay
            incr slowed
        }
        puts [format "balance round %d: latest %.3f (core_clk), %.3f (spi_rx_clk), %d leaves slowed" $round \
            [dict get $latest core_clk] [dict get $latest spi_rx_clk] $slowed]
        if {!$slowed} {
            break
        }
        {*}$estimate
    }
    if {$slowed} {
        utl::warn CTS 901 "balancing ended with $slowed leaves still early after [expr {$round - 1}] rounds"
    }
    return $added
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
