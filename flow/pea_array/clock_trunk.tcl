set block [ord::get_db_block]
set port_net [$block findNet clk_core]
# The trunk and its delay stages are SLVT. With LVT they slowed by a larger
# share from FF to SS than the register tree did, so that a balance on the
# mean of both corners left the tile pins 18 ps late at SS and 18 ps early at
# FF (run pea_array-09, tree stage). The same trunk in SLVT, measured on that
# database, put the two corners within 5 ps of each other.
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set root_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]

proc ::clock_buffer {name master x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $output
}

# the register tree as the flow built it
set tree_roots {}
foreach iterm [$port_net getITerms] {
    lappend tree_roots $iterm
}

# tile grid
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pe_tile"} {
        lappend tiles $inst
    }
}
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]
set column_x [lsort -integer -unique [lmap tile $tiles {lindex [$tile getLocation] 0}]]
set row_y [lsort -integer -decreasing -unique [lmap tile $tiles {lindex [$tile getLocation] 1}]]
foreach tile $tiles {
    lassign [$tile getLocation] x y
    dict set grid [lsearch $row_y $y] [lsearch $column_x $x] $tile
}

# channel centres
# Vertical channel c lies east of column c. Horizontal channel r lies above
# row r, where that row's clock pins are, and channel 0 is the strip between
# row 0 and the SRAMs.
set x_channel {}
foreach left [lrange $column_x 0 end-1] right [lrange $column_x 1 end] {
    lappend x_channel [expr {($left + $tile_width + $right) / 2}]
}
set channel_height [expr {[lindex $row_y 0] - [lindex $row_y 1] - $tile_height}]
set y_channel [lmap y $row_y {expr {$y + $tile_height + $channel_height / 2}}]
set x_middle [lindex $x_channel 1]

# trunk
# The root sits under the clk_core pin and drives the middle channel down to
# the centre of the grid, halfway between channels 1 and 2. From there every
# tile pin is the same wire length and the same five buffers away: the centre
# feeds the crossings at channels 1 and 2, which feed the row drivers two
# channels apart (rows 0 and 2 from channel 1, rows 1 and 3 from channel 2),
# and each row driver feeds a leaf in the crossing between each pair of
# columns, which drives the two tile pins beside it.
set port_box [[$block findBTerm clk_core] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_y [expr {[$port_box yMin] - [ord::microns_to_dbu 4.0]}]
set root [::clock_buffer clk_trunk_root $root_master $port_x $root_y $port_net]

#
# The upper and lower branches both run between channels 1 and 2, upper down
# to row 2 and lower up to row 1. Built on one line, the router laid them on
# neighbouring M5 tracks, and the coupling slowed both: in run pea_array-10 the
# edge at row 2's driver was 82 ps against 43 at row 0's, and row 2's tiles
# were clocked 24 ps after row 3's, where the placement estimate, which has no
# coupling, gave 0.5 ps. Each branch therefore keeps to its own line, 3 um
# west (upper, rows 0 and 2) or east (lower, rows 1 and 3) of the channel's
# centre, inside the 10 um channel.
set branch_shift [ord::microns_to_dbu 3.0]
set centre_y [expr {([lindex $y_channel 1] + [lindex $y_channel 2]) / 2}]
set centre [::clock_buffer clk_trunk_centre $trunk_master $x_middle $centre_y $root]
set upper [::clock_buffer clk_trunk_upper $trunk_master [expr {$x_middle - $branch_shift}] [lindex $y_channel 1] $centre]
set lower [::clock_buffer clk_trunk_lower $trunk_master [expr {$x_middle + $branch_shift}] [lindex $y_channel 2] $centre]

set tile_pins {}
foreach row {0 1 2 3} feed [list $upper $lower $upper $lower] side_shift [list -1 1 -1 1] {
    set y [lindex $y_channel $row]
    set row_net [::clock_buffer clk_trunk_row$row $trunk_master [expr {$x_middle + $side_shift * $branch_shift}] $y $feed]
    foreach side {west east} columns {{0 1} {2 3}} x [list [lindex $x_channel 0] [lindex $x_channel 2]] {
        set leaf [::clock_buffer clk_trunk_row${row}_$side $trunk_master $x $y $row_net]
        foreach column $columns {
            set pin [[dict get $grid $row $column] findITerm clk_core]
            $pin connect $leaf
            lappend tile_pins $pin
        }
    }
}

# SRAMs on the register tree
# Each SRAM clock pin joins the ungated leaf of the flow's tree whose buffer is
# nearest, so that the SRAM is clocked with the registers around it.
proc ::ungated {net port_net} {
    while {$net ne $port_net} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 1
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set registers 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isSequential]} {
            incr registers
        }
    }
    if {$registers && [::ungated $net $port_net]} {
        lassign [$inst getLocation] x y
        lappend leaves [list $net $x $y]
    }
}
foreach iterm $::clock_detached {
    if {[[[$iterm getInst] getMaster] getName] eq "pe_tile"} continue
    lassign [$iterm getAvgXY] found x y
    set nearest [lindex [lsort -integer -index 0 [lmap leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $net
    }]] 0 1]
    $iterm connect $nearest
    puts "[[$iterm getInst] getName] clock on [$nearest getName]"
}

global_connect
