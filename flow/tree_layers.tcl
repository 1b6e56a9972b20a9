# ============================================================================
# tree_layers.tcl    clock-tree nets and their length by layer
# ============================================================================

# Class of a tree net, by the name of its driver
proc net_class {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return port
    }
    set name [[$driver getInst] getName]
    foreach {pattern class} {
        core_clk_repeater*  trunk
        core_clk_branch_*   branch
        core_clk_tap        tap
        core_clk_tap_split* tap
        *.gate              gate
        *.gate_split*       gate
        *_fanout_*          fanout
        *_root_*            root
        *_leaf_*_delay*     delay
        *_leaf_*            leaf
    } {
        if {[string match $pattern $name]} {
            return $class
        }
    }
    return "other:[[[$driver getInst] getMaster] getName]"
}

# Nets from a clock port down to the leaf buffers' inputs, through buffers
# and the clock gates, each with its class. Leaf nets themselves are left
# out.
proc tree_nets {block port} {
    set found {}
    set queue [list [[$block findBTerm $port] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set class [net_class $net]
        if {$class eq "leaf"} {
            continue
        }
        lappend found [list $net $class]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {$master eq $::clock_gate && $pin eq "CLK"} {
                set output GCLK
            } elseif {[string match *buf_* $master] && $pin eq "A"} {
                set output X
            } else {
                continue
            }
            set next [[$inst findITerm $output] getNet]
            if {$next ne "NULL"} {
                lappend queue $next
            }
        }
    }
    return $found
}

# Signal pins and diodes on a net
proc pin_counts {net} {
    set pins   [llength [$net getBTerms]]
    set diodes 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
            incr diodes
        } else {
            incr pins
        }
    }
    return [list $pins $diodes]
}

# met1 and met2 within this length per pin count as pin access, in um
set access_per_pin 5.0

# A guide or wire segment is as wide as its tile or its wire, so its length
# is the long side less the short one
proc guide_lengths {net} {
    set lengths [dict create]
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        dict incr lengths [[$guide getLayer] getName] [expr {abs([$box dx] - [$box dy])}]
    }
    return $lengths
}

proc wire_lengths {net} {
    set lengths [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set item  [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
            set shape [odb::dbWirePathShape_shape_get $item]
            if {![$shape isVia]} {
                dict incr lengths [[$shape getTechLayer] getName] [expr {abs([$shape getDX] - [$shape getDY])}]
            }
        }
    }
    return $lengths
}

proc microns {lengths layer dbu} {
    if {![dict exists $lengths $layer]} {
        return 0.0
    }
    return [expr {double([dict get $lengths $layer]) / $dbu}]
}

proc has_wires {block} {
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            return 1
        }
    }
    return 0
}

# Tree nets that keep met1 or met2 beyond pin access, by guide length, and
# the diodes on tree nets, into a table and the stage report
set tree_clocks {core_clk spi_rx_clk line_clk mgmt_clk}
proc report_tree_layers {file title} {
    global block dbu access_per_pin
    set report [open $file w]
    set low_nets    0
    set low_length  0.0
    set diode_nets  0
    set tree_diodes 0
    foreach clock $::tree_clocks {
        foreach item [tree_nets $block $clock] {
            lassign $item net class
            set lengths [guide_lengths $net]
            lassign [pin_counts $net] pins diodes
            if {$diodes} {
                incr diode_nets
                incr tree_diodes $diodes
            }
            set low [expr {[microns $lengths met1 $dbu] + [microns $lengths met2 $dbu]}]
            if {$low > $access_per_pin * $pins} {
                puts $report [format "%-10s %-8s %-40s %3d %8.1f %8.1f" $clock $class [$net getName] \
                    $diodes [microns $lengths met1 $dbu] [microns $lengths met2 $dbu]]
                incr low_nets
                set low_length [expr {$low_length + $low}]
            }
        }
    }
    close $report
    set report [open $::build/reports/6_1_grt.txt a]
    puts $report [format "clock tree on met1 and met2  %d nets, %.0f um, %s" $low_nets $low_length $title]
    puts $report [format "diodes on tree nets          %d on %d nets, %s" $tree_diodes $diode_nets $title]
    close $report
}
