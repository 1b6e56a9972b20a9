# ============================================================================
# clock_layers.tcl    clock-tree wire by layer above the leaves
# ============================================================================

# From the repository:
#
#   DESIGN_DB=build/spi4rx/6_1_grt.odb LAYER_REPORT=build/spi4rx/reports/clock_layers.txt \
#       openroad -no_init -exit flow/clock_layers.tcl
#
# Guides give the global route and wires the detailed route, whichever the
# database holds.

source flow/settings.tcl
source flow/tree_layers.tcl

read_db $::env(DESIGN_DB)
set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set layers {met1 met2 met3 met4}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set routed [has_wires $block]
set source [expr {$routed ? "wire" : "guide"}]

set report [open $::env(LAYER_REPORT) w]
puts $report "$::env(DESIGN_DB), $source length in um"
puts $report ""
puts $report [format "%-10s %-8s %-44s %-6s %4s %3s %9s %9s %9s %9s" \
    clock class net type pins dio {*}$layers]

set totals     [dict create]
set exceptions {}
foreach clock $tree_clocks {
    foreach item [tree_nets $block $clock] {
        lassign $item net class
        set lengths [expr {$routed ? [wire_lengths $net] : [guide_lengths $net]}]
        lassign [pin_counts $net] pins diodes
        set values [lmap layer $layers {microns $lengths $layer $dbu}]
        puts $report [format "%-10s %-8s %-44s %-6s %4d %3d %9.1f %9.1f %9.1f %9.1f" \
            $clock $class [$net getName] [$net getSigType] $pins $diodes {*}$values]
        foreach group [list $class all] {
            if {![dict exists $totals $clock $group]} {
                dict set totals $clock $group [dict create nets 0 met1 0.0 met2 0.0 met3 0.0 met4 0.0]
            }
            dict set totals $clock $group nets [expr {[dict get $totals $clock $group nets] + 1}]
            foreach layer $layers value $values {
                dict set totals $clock $group $layer [expr {[dict get $totals $clock $group $layer] + $value}]
            }
        }
        set low [expr {[lindex $values 0] + [lindex $values 1]}]
        if {$low > $access_per_pin * $pins} {
            lappend exceptions [format "%-10s %-8s %-44s %-6s %4d %3d %9.1f %9.1f" \
                $clock $class [$net getName] [$net getSigType] $pins $diodes {*}[lrange $values 0 1]]
        }
    }
}

# Totals by class
puts $report ""
puts $report [format "%-10s %-8s %5s %9s %9s %9s %9s %6s" clock class nets {*}$layers "low %"]
dict for {clock classes} $totals {
    dict for {class values} $classes {
        set sums [lmap layer $layers {dict get $values $layer}]
        set all  [tcl::mathop::+ {*}$sums]
        set low  [expr {$all > 0 ? 100.0 * ([lindex $sums 0] + [lindex $sums 1]) / $all : 0.0}]
        puts $report [format "%-10s %-8s %5d %9.1f %9.1f %9.1f %9.1f %6.1f" \
            $clock $class [dict get $values nets] {*}$sums $low]
    }
}

# Nets beyond pin access on met1 and met2
puts $report ""
puts $report "[llength $exceptions] nets with more than $access_per_pin um of met1 and met2 per pin"
foreach line $exceptions {
    puts $report $line
}
close $report
