# context register regions
# Each column's SRAM output registers and distribution registers sit behind
# their own clock gates. Left free, the placer spread each group over three
# channels, and the gated trees then drove their registers through 100 um of
# M2 and M3 (182 ps of clock slew). The output registers go beside the SRAM's
# pin edge and the distribution registers into the strip below the SRAM, each
# group with its clock gate. Global placement did not converge with the regions
# set, so they are set after it, each group is moved into its box in the order
# that global placement gave it, and the detailed placer keeps it there.
set block [ord::get_db_block]
set halo [ord::microns_to_dbu 1.08]
set width [ord::microns_to_dbu 12.0]

set tile_tops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pe_tile"} {
        lappend tile_tops [[$inst getBBox] yMax]
    }
}
set grid_top [tcl::mathfunc::max {*}$tile_tops]

# boxes are shrunk onto whole sites and rows, or the placement check fails on cells at their edges
proc ::context_region {name box members} {
    set block [ord::get_db_block]
    set row [lindex [$block getRows] 0]
    set site [$row getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    lassign [$row getOrigin] origin_x origin_y
    lassign $box box_x0 box_y0 box_x1 box_y1
    set box_x0 [expr {$origin_x + int(ceil(double($box_x0 - $origin_x) / $site_width)) * $site_width}]
    set box_y0 [expr {$origin_y + int(ceil(double($box_y0 - $origin_y) / $row_height)) * $row_height}]
    set box_x1 [expr {$origin_x + int(floor(double($box_x1 - $origin_x) / $site_width)) * $site_width}]
    set box_y1 [expr {$origin_y + int(floor(double($box_y1 - $origin_y) / $row_height)) * $row_height}]
    set box [list $box_x0 $box_y0 $box_x1 $box_y1]

    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    set xs [lmap inst $members {lindex [$inst getLocation] 0}]
    set ys [lmap inst $members {lindex [$inst getLocation] 1}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set x_span [expr {max([tcl::mathfunc::max {*}$xs] - $x0, 1)}]
    set y_span [expr {max([tcl::mathfunc::max {*}$ys] - $y0, 1)}]
    foreach inst $members x $xs y $ys {
        $group addInst $inst
        set master [$inst getMaster]
        set new_x [expr {$box_x0 + int(double($x - $x0) / $x_span * ($box_x1 - $box_x0 - [$master getWidth]))}]
        set new_y [expr {$box_y0 + int(double($y - $y0) / $y_span * ($box_y1 - $box_y0 - [$master getHeight]))}]
        $inst setLocation $new_x $new_y
        $inst setPlacementStatus PLACED
    }
    utl::info FLW 541 "region $name: [llength $members] instances in ([join [lmap v $box {ord::dbu_to_microns $v}] {, }])"
}

# A column's context SRAM is one macro (u_ram, pea_array) or two halves side by
# side (u_low and u_high, pea_array_compact); the box below spans all of them.
for {set column 0} {1} {incr column} {
    set macros {}
    foreach part {u_ram u_low u_high} {
        set inst [$block findInst "u_store.g_column\\\[$column\\\].u_sram.$part"]
        if {$inst ne "NULL"} {
            lappend macros $inst
        }
    }
    if {[llength $macros] == 0} break
    set sram [lindex $macros 0]
    set boxes [lmap inst $macros {$inst getBBox}]
    set sram_x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set sram_x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set sram_y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set sram_y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]

    set captured {}
    set distributed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string first "u_store.g_column\\\[$column\\\].captured" $name] == 0
            || [string first "u_store.g_column\\\[$column\\\].u_capture_gate" $name] == 0} {
            lappend captured $inst
        } elseif {[string first "u_dist.g_column\\\[$column\\\].column_data" $name] == 0
            || [string first "u_dist.g_column\\\[$column\\\].u_gate" $name] == 0} {
            lappend distributed $inst
        }
    }
    if {[llength $captured] != 129 || [llength $distributed] != 129} {
        utl::error FLW 542 "column $column: [llength $captured] output and [llength $distributed] distribution instances, 129 each expected"
    }

    # the SRAM's pins are all on one vertical edge, west or east as it is mirrored
    # two halves: their pin edges face each other, and the registers take the strip between
    if {[llength $macros] == 2} {
        lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros] west east
        set output_box [list [expr {[[$west getBBox] xMax] + $halo}] $sram_y0 [expr {[[$east getBBox] xMin] - $halo}] $sram_y1]
    } else {
        set pin_box [[$sram findITerm "rd_out\[0\]"] getBBox]
        if {[$pin_box xMin] < ($sram_x0 + $sram_x1) / 2} {
            set output_box [list [expr {$sram_x0 - $halo - $width}] $sram_y0 [expr {$sram_x0 - $halo}] $sram_y1]
        } else {
            set output_box [list [expr {$sram_x1 + $halo}] $sram_y0 [expr {$sram_x1 + $halo + $width}] $sram_y1]
        }
    }
    ::context_region "context_output_$column" $output_box $captured

    # the strip spans the column of tiles under the SRAM
    set column_tiles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "pe_tile"} continue
        set box [$inst getBBox]
        if {[$box xMax] > $sram_x0 && [$box xMin] < $sram_x1} {
            lappend column_tiles $box
        }
    }
    set tile_box [lindex $column_tiles 0]
    ::context_region "context_column_$column" [list [$tile_box xMin] [expr {$grid_top + $halo}] \
        [$tile_box xMax] [expr {$sram_y0 - $halo}]] $distributed
}
