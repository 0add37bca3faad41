# control block regions of pea_array_compact
# The pocket between the pairs of columns 1 and 2 holds about 2,000 um2, too
# little for the whole control block, so the block is split by clock domain.
# Every register and clock gate on clk_fabric but the staging buffer (the
# AHB-Lite slave, the fabric reset synchronizer and the fabric sides of the
# command handshake and the status synchronizers) goes to the fabric region at
# the north end of the west margin, beside the AHB pins; the staging registers
# go to their columns' strips between the SRAM halves (below). The core side of the
# control block (command handshake, sequencer, flow control, core reset and
# status synchronizers on clk_core) goes to the core region, the pocket under
# clk_core. Each group is moved into its box after global placement, in the
# order that global placement gave it, and legalized there. The boxes are not
# made fences: the detailed placer bars every other cell from a fence, and in
# the first run it failed (DPL-0036) on the logic and buffers that global
# placement had put among those registers. Later stages only legalize, so the
# registers stay in their boxes, which the floorplan check holds them to.
source $::env(FLOORPLAN_GEOMETRY)
set block [ord::get_db_block]

# the clock port behind a register's clock pin, through clock gates, buffers and inverters
proc ::control_clock_root {net} {
    for {set step 0} {$step < 50 && $net ne "NULL"} {incr step} {
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            return [[lindex $bterms 0] getName]
        }
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers $iterm
            }
        }
        if {[llength $drivers] != 1} {
            return ""
        }
        set inst [[lindex $drivers 0] getInst]
        if {![regexp {^(ICG|BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            return ""
        }
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set fabric {}
set core {}
set core_prefixes {u_command. u_sequencer. u_flow. u_core_reset. u_status.}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set root [::control_clock_root [$clock_pin getNet]]
    set name [$inst getName]
    if {$root eq "clk_fabric"} {
        lappend fabric $inst
    } elseif {$root eq "clk_core"} {
        foreach prefix $core_prefixes {
            if {[string first $prefix $name] == 0} {
                lappend core $inst
                break
            }
        }
    } elseif {$root eq ""} {
        utl::error FLW 551 "cannot trace the clock of $name to a clock port"
    }
}
# the fabric side holds the AHB slave's 650 or so registers; the core side the
# sequencer's 150 or so with the handshake, flow control and synchronizers
if {[llength $fabric] < 600 || [llength $core] < 150} {
    utl::error FLW 552 "control regions: [llength $fabric] fabric and [llength $core] core registers, at least 600 and 150 expected"
}

# boxes shrunk onto whole sites and rows, as for the context regions
# The registers are spread 2.16 um inside each box. Spread to its edges, 14 of
# the staging registers came out of legalization up to 1.3 um outside it.
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
lassign [$row getOrigin] origin_x origin_y
#
# The staging registers go to their own column, into the strip between the
# SRAM halves that they write (staging bit n is write_data bit n % 128 of
# column n / 128, bits 63:0 of the low half and 127:64 of the high half), each
# beside its half's pin edge and level with its wd_in pin. Kept in the fabric
# region (run pea_array_compact-01), the buffer's 512 nets ran east through the
# north strip: spread over the region, 600 nets crossed column 0's west half
# against about 440 tracks and global routing needed 21 rounds; from a band at
# the region's bottom, 26 rounds, and the detours of the core nets in that
# strip left setup at -136.4 ps after repair. From the strips, 32 write data
# nets, 16 word enables, the scan enable and the fabric reset and clock run
# east instead, and the read back of the buffer leaves each strip as one
# column's share of the read multiplexer.
# The strip is the context output region of context_regions.tcl, which the
# detailed placer treats as a fence. Each staging register has three cells of
# its own (the write multiplexer into D and the NAND and inverter on QN) and
# feeds the read multiplexer, and with the fence these stayed outside the
# strip: in a trial global route after two rounds 401 cells overflowed, all
# of them over or between the halves of columns 0 and 1. The output regions
# are therefore removed before the second global placement, their registers
# and clock gates held where context_regions.tcl put them, like the staging
# registers, and that logic is free to join its registers in the strip.
set inset [ord::microns_to_dbu 2.16]
set staging {}
set fabric_rest {}
foreach inst $fabric {
    if {[regexp {^u_ahb\.staging\\\[([0-9]+)\\\]} [$inst getName] -> bit]} {
        lappend staging $inst $bit
    } else {
        lappend fabric_rest $inst
    }
}
if {[llength $staging] != 2 * 512} {
    utl::error FLW 555 "control regions: [expr {[llength $staging] / 2}] staging registers, 512 expected"
}
set site_snap {{value origin step} {expr {$origin + int(round(double($value - $origin) / $step)) * $step}}}
set moved 0
foreach {inst bit} $staging {
    set column [expr {$bit / 128}]
    set half [expr {$bit % 128 < 64 ? "u_low" : "u_high"}]
    set sram [$block findInst "u_store.g_column\\\[$column\\\].u_sram.$half"]
    set region [$block findRegion "context_output_$column"]
    if {$sram eq "NULL" || $region eq "NULL"} {
        utl::error FLW 556 "control regions: no $half half or context output region for staging bit $bit in column $column"
    }
    set pin [$sram findITerm "wd_in\[[expr {$bit % 64}]\]"]
    if {$pin eq "NULL"} {
        utl::error FLW 557 "control regions: no wd_in\[[expr {$bit % 64}]\] on [$sram getName]"
    }
    set box [lindex [$region getBoundaries] 0]
    set master [$inst getMaster]
    set pin_box [$pin getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - [$master getHeight] / 2}]
    set y [apply $site_snap [expr {min(max($pin_y, [$box yMin] + $inset), [$box yMax] - $inset - [$master getHeight])}] $origin_y $row_height]
    if {[$pin_box xMin] < ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {[$box xMin] + $site_width}]
    } else {
        set x [expr {[$box xMax] - $site_width - [$master getWidth]}]
    }
    $inst setLocation [apply $site_snap $x $origin_x $site_width] $y
    $inst setPlacementStatus PLACED
    incr moved
}
utl::info FLW 558 "control staging: $moved registers into the context output regions of their columns, level with their wd_in pins"

set outputs {}
for {set column 0} {$column < 4} {incr column} {
    set group [$block findGroup "context_output_$column"]
    set region [$block findRegion "context_output_$column"]
    if {$group eq "NULL" || $region eq "NULL"} {
        utl::error FLW 559 "control regions: no context output region in column $column"
    }
    set members [$group getInsts]
    foreach inst $members {
        $group removeInst $inst
    }
    lappend outputs {*}$members
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}
if {[llength $outputs] != 4 * 129} {
    utl::error FLW 560 "control regions: [llength $outputs] SRAM output registers and clock gates, 516 expected"
}
utl::info FLW 563 "control staging: context output regions removed, their [llength $outputs] registers and clock gates held"

foreach {name members} [list fabric $fabric_rest core $core] {
    lassign [lmap value [dict get $::floorplan region $name] {ord::microns_to_dbu $value}] x0 y0 x1 y1
    set x0 [expr {$x0 + $inset}]
    set y0 [expr {$y0 + $inset}]
    set x1 [expr {$x1 - $inset}]
    set y1 [expr {$y1 - $inset}]
    set x0 [expr {$origin_x + int(ceil(double($x0 - $origin_x) / $site_width)) * $site_width}]
    set y0 [expr {$origin_y + int(ceil(double($y0 - $origin_y) / $row_height)) * $row_height}]
    set x1 [expr {$origin_x + int(floor(double($x1 - $origin_x) / $site_width)) * $site_width}]
    set y1 [expr {$origin_y + int(floor(double($y1 - $origin_y) / $row_height)) * $row_height}]

    set xs [lmap inst $members {lindex [$inst getLocation] 0}]
    set ys [lmap inst $members {lindex [$inst getLocation] 1}]
    set left [tcl::mathfunc::min {*}$xs]
    set bottom [tcl::mathfunc::min {*}$ys]
    set x_span [expr {max([tcl::mathfunc::max {*}$xs] - $left, 1)}]
    set y_span [expr {max([tcl::mathfunc::max {*}$ys] - $bottom, 1)}]
    foreach inst $members x $xs y $ys {
        set master [$inst getMaster]
        $inst setLocation [expr {$x0 + int(double($x - $left) / $x_span * ($x1 - $x0 - [$master getWidth]))}] \
            [expr {$y0 + int(double($y - $bottom) / $y_span * ($y1 - $y0 - [$master getHeight]))}]
        $inst setPlacementStatus PLACED
    }
    utl::info FLW 553 "control $name: [llength $members] instances into ([join [lmap v [list $x0 $y0 $x1 $y1] {ord::dbu_to_microns $v}] {, }])"
}

# logic beside its registers
# Only the registers are moved above, so the logic that feeds them stays where
# global placement left it, near the SRAM columns. In the first placement a
# staging register's input logic sat a median 190 um from it, the north strip
# was crossed twice, and global routing began 48,915 over capacity. With every
# moved register held, a second global placement from the present positions
# draws that logic back. The placer's incremental mode places only unplaced
# cells, so it would leave this logic where it is.
# The context registers stay movable inside their own regions: with none
# movable there, the placer diverged (GPL-0304).
set held [concat $fabric $core $outputs]
foreach inst $held {
    $inst setPlacementStatus FIRM
}
global_placement -skip_initial_place -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
foreach inst $held {
    $inst setPlacementStatus PLACED
}
utl::info FLW 554 "global placement again around [llength $held] held registers"
