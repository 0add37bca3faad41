source $::env(FLOORPLAN_GEOMETRY)

set block [ord::get_db_block]
set rows [dict get $::floorplan rows]
set columns [dict get $::floorplan columns]

# the context SRAMs are one fakeram_256x128 a column in pea_array and two
# fakeram_256x64 halves a column in pea_array_compact; the floorplan has a
# place for each
set tiles {}
set srams {}
foreach inst [$block getInsts] {
    switch -glob [[$inst getMaster] getName] {
        pe_tile { lappend tiles $inst }
        fakeram_* { lappend srams $inst }
    }
}
set sram_places [dict size [dict get $::floorplan sram]]
if {[llength $tiles] != $rows * $columns || [llength $srams] != $sram_places} {
    utl::error FLW 501 "expected [expr {$rows * $columns}] tiles and $sram_places SRAMs, found [llength $tiles] and [llength $srams]"
}

# tile grid positions
# Row and column are read from the last indices of the instance name. The
# operand stream must then run from every tile to its eastern neighbour; if it
# does not, the indices are taken the other way round.
proc stream_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return ""
    }
    return [[$iterm getNet] getName]
}

set readings {}
foreach order {{row column} {column row}} {
    set grid {}
    foreach inst $tiles {
        set indices [regexp -all -inline {\d+} [$inst getName]]
        if {[llength $indices] >= 2} {
            set first [lindex $indices end-1]
            set second [lindex $indices end]
        } else {
            set first [expr {[lindex $indices end] / $columns}]
            set second [expr {[lindex $indices end] % $columns}]
        }
        if {$order eq {row column}} {
            dict set grid [list $first $second] $inst
        } else {
            dict set grid [list $second $first] $inst
        }
    }
    set chained [expr {[dict size $grid] == $rows * $columns}]
    for {set row 0} {$chained && $row < $rows} {incr row} {
        for {set column 0} {$column < $columns - 1} {incr column} {
            if {![dict exists $grid [list $row $column]] || ![dict exists $grid [list $row [expr {$column + 1}]]]} {
                set chained 0
                break
            }
            set out [stream_net [dict get $grid [list $row $column]] {op_out_data[0]}]
            set in [stream_net [dict get $grid [list $row [expr {$column + 1}]]] {op_in_data[0]}]
            if {$out eq "" || $out ne $in} {
                set chained 0
                break
            }
        }
    }
    if {$chained} {
        lappend readings $grid
    }
}
if {[llength $readings] != 1} {
    utl::error FLW 502 "the tile instance names do not give one grid in which the operand stream runs west to east"
}
set grid [lindex $readings 0]

dict for {position inst} $grid {
    lassign [dict get $::floorplan tile $position] x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# SRAMs above each column: one, or two halves named u_low and u_high
foreach inst $srams {
    set column [lindex [regexp -all -inline {\d+} [$inst getName]] end]
    if {[regexp {\.u_(low|high)$} [$inst getName] -> half]} {
        set column [list $column $half]
    }
    if {$column eq "" || ![dict exists $::floorplan sram $column]} {
        utl::error FLW 503 "cannot tell the column of [$inst getName]"
    }
    lassign [dict get $::floorplan sram $column] x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

foreach inst [concat $tiles $srams] {
    set box [$inst getBBox]
    utl::info FLW 504 "[$inst getName] [$inst getOrient] at ([ord::dbu_to_microns [$box xMin]], [ord::dbu_to_microns [$box yMin]])"
}
