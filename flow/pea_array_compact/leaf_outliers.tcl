# pea_array_compact: tree leaves' distant sinks moved to the nearest leaf
# The tree builder clusters each clock's registers into leaves and puts what
# is left over into leaves of its own. In run pea_array_compact-02 one such
# leaf of clk_fabric (a BUFx24 at x 162.5) drove two control registers of the
# fabric region at x 59 and two staging registers in column 2's strip at
# x 255, 196 um apart, and its clock pins reached 67.1 ps of transition at
# TT, over sign-off's clock-pin limit. Here each register or clock gate more
# than ::leaf_outlier_distance from its leaf buffer (Manhattan) is moved to the
# nearest other leaf buffer of the same clock net tree, where one is within
# that distance. Leaves are the tree builder's nets named clknet_leaf_*; the
# tree builder's dummy loads (clkload*) stay where they are.
set ::leaf_outlier_distance [ord::microns_to_dbu 60.0]

proc ::leaf_outlier_root {name} {
    # clknet_leaf_31_clk_fabric -> clk_fabric
    if {[regexp {^clknet_leaf_[0-9]+_(.*)$} $name -> root]} {
        return $root
    }
    return ""
}

set block [ord::get_db_block]
# {root {{net x y} ...}}: leaf nets and their buffers' output pins
set leaf_drivers {}
foreach net [$block getNets] {
    set root [::leaf_outlier_root [$net getName]]
    if {$root eq ""} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] ok x y
    dict lappend leaf_drivers $root [list $net $x $y]
}
set leaf_outliers 0
dict for {root leaves} $leaf_drivers {
    foreach leaf $leaves {
        lassign $leaf net dx dy
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[string match clkload* [$inst getName]]} continue
            lassign [$iterm getAvgXY] ok x y
            if {abs($x - $dx) + abs($y - $dy) <= $::leaf_outlier_distance} continue
            set best {}
            foreach other $leaves {
                lassign $other other_net ox oy
                if {$other_net eq $net} continue
                set distance [expr {abs($x - $ox) + abs($y - $oy)}]
                if {$distance <= $::leaf_outlier_distance && (![llength $best] || $distance < [lindex $best 1])} {
                    set best [list $other_net $distance]
                }
            }
            if {![llength $best]} {
                puts [format "leaf outlier %s on %s: %.1f um from its leaf, no other leaf within %.1f um" [$inst getName] \
                    [$net getName] [ord::dbu_to_microns [expr {abs($x - $dx) + abs($y - $dy)}]] [ord::dbu_to_microns $::leaf_outlier_distance]]
                continue
            }
            lassign $best target distance
            $iterm disconnect
            $iterm connect $target
            incr leaf_outliers
            puts [format "leaf outlier %s: from %s (%.1f um) to %s (%.1f um)" [$inst getName] [$net getName] \
                [ord::dbu_to_microns [expr {abs($x - $dx) + abs($y - $dy)}]] [$target getName] [ord::dbu_to_microns $distance]]
        }
    }
}
puts "leaf outliers moved: $leaf_outliers"
