# row 3 context repeaters
# The distribution registers sit in the strip above row 0, so each row 3
# context net runs about 230 um down its column to one tile pin. In release
# 1.0 its last repeater came out beside row 1 and the pin saw 263.5 ps at SS,
# over the tile's own 250 ps. Each of those pins gets a repeater of its own in
# the channel above row 3, straight above the pin, before the long nets are split.
set block [ord::get_db_block]
set tile_rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pe_tile"} {
        dict lappend tile_rows [lindex [$inst getLocation] 1] $inst
    }
}
set lowest [tcl::mathfunc::min {*}[dict keys $tile_rows]]
set row3 [dict get $tile_rows $lowest]
set channel_y [expr {[[[lindex $row3 0] getBBox] yMax] + [ord::microns_to_dbu 5.0]}]

set count 0
foreach tile $row3 {
    foreach iterm [$tile getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match {ctx_data\[*\]} $pin] || [$iterm getNet] eq "NULL"} continue
        set box [$iterm getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns $channel_y]
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins "[$tile getName]/$pin"] \
            -location [list $x $y] -buffer_name row3_ctx_repeater_$count -net_name row3_ctx_net_$count
        incr count
    }
}
if {$count != 4 * 32} {
    utl::error FLW 561 "row 3 context repeaters: $count inserted, 128 expected"
}
utl::info FLW 562 "row 3 context repeaters: $count in the channel above row 3"

source $::env(TOP_FLOW)/place_repair.tcl
