# control block regions of pea_array_compact
# The pocket between the pairs of columns 1 and 2 holds about 2,000 um2, too
# little for the whole control block, so the block is split by clock domain
# (doc/specification.rst, section "Derivative pea_array_compact"). Every
# register and clock gate on clk_fabric (the AHB-Lite slave with its staging
# buffer, the fabric reset synchronizer and the fabric sides of the command
# handshake and the status synchronizers) goes to the fabric region at the
# north end of the west margin, beside the AHB pins. The core side of the
# control block (command handshake, sequencer, flow control, core reset and
# status synchronizers on clk_core) goes to the core region, the pocket under
# clk_core. Like the context regions, these are set after global placement:
# each group keeps the order that global placement gave it within its box, and
# the detailed placer keeps it there. The floorplan gives both boxes.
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

foreach {name members} [list control_fabric $fabric control_core $core] {
    set box [lmap value [dict get $::floorplan region [string range $name 8 end]] {ord::microns_to_dbu $value}]
    ::context_region $name $box $members
}
