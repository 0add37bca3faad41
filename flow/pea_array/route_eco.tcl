# repair of the routed top
# The trunk was balanced against the register tree on placement estimates,
# which put the register tree 70 ps late at SS against the extracted wires.
# Here the boundary offset and hold are measured on the extracted routed
# database, delay buffers are added on whichever side is early, the SRAM clock
# pins get buffers, timing is repaired, and only the changed nets are routed
# again before the fill.
set block [ord::get_db_block]
set eco_spef $::env(RESULTS_DIR)/5_2_eco.spef
set eco_report $::env(REPORTS_DIR)/5_2_eco.txt

proc ::eco_extract {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

proc ::eco_summary {title} {
    set lines [list $title]
    foreach corner {slow fast} {
        lappend lines [format "  %s setup %.1f ps, hold %.1f ps" $corner \
            [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
    }
    return [join $lines \n]
}

# extracted timing of the routed database
source $::env(PLATFORM_DIR)/setRC.tcl
::eco_extract $eco_spef
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set report [open $eco_report w]
puts $report [::eco_summary "routed"]

# tile boundary offset, as clock_balance.tcl measures it
source /opt/signoff/sdc.tcl
set tile_report [open $::env(TILE_SIGNOFF_REPORT)]
set tile_figures [read $tile_report]
close $tile_report
foreach {corner name} {slow SS fast FF} {
    regexp "\"clock_arrival_clk_core_func_${name}_ns\":\\s*(\[-0-9.eE+\]+)" $tile_figures -> insertion
    dict set tile_insertion $corner [expr {$insertion * 1e-9}]
}
set tile_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pe_tile"} {
        lappend tile_pins [sta::find_pin [$inst getName]/clk_core]
    }
}

proc ::corner_offset {pins insertion corner} {
    lassign [::clock_arrival::measure clk_core] name registers means
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_core $corner]}]
    }
    return [expr {$total / [llength $pins] + $insertion - [dict get $means $corner]}]
}

proc ::offsets {pins insertions} {
    set result {}
    foreach corner {slow fast} {
        dict set result $corner [::corner_offset $pins [dict get $insertions $corner] $corner]
    }
    return $result
}

# delay buffers on the early side
# The register tree hangs off the clock port beside the trunk root, so a
# buffer ahead of one side delays that side alone. A buffer goes beside the
# first load it drives, and the detailed placer finds it a site.
set port_net [$block findNet clk_core]
set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set changed_nets [list $port_net]

proc ::eco_delay {name master feed loads} {
    set block [ord::get_db_block]
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$inst findITerm A] connect $feed
    [$inst findITerm Y] connect $output
    return $output
}

set offsets [::offsets $tile_pins $tile_insertion]
set mean [expr {([dict get $offsets slow] + [dict get $offsets fast]) / 2}]
puts $report [format "boundary offset %+.1f ps slow, %+.1f ps fast, mean %+.1f ps" \
    [expr {[dict get $offsets slow] * 1e12}] [expr {[dict get $offsets fast] * 1e12}] [expr {$mean * 1e12}]]

# unchanged cells keep their sites, and only the nets of new or resized cells are routed again
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# A BUFx4f stage adds about 16 ps, averaged over the two corners.
set stages [expr {min(int(round(abs($mean) / 16e-12)), 6)}]
set side [expr {$mean < 0 ? "trunk" : "register"}]
set loads {}
foreach iterm [$port_net getITerms] {
    set trunk [string match clk_trunk_* [[$iterm getInst] getName]]
    if {$trunk == ($mean < 0) && [$iterm isInputSignal]} {
        lappend loads $iterm
    }
}
for {set stage 1} {$stage <= $stages} {incr stage} {
    lappend changed_nets [::eco_delay clk_${side}_eco$stage $delay_master $port_net $loads]
    set loads [list [[$block findInst clk_${side}_eco$stage] findITerm A]]
}
foreach inst [$block getInsts] {
    if {[string match clk_${side}_eco* [$inst getName]]} {
        $inst setDoNotTouch 1
        [[$inst findITerm Y] getNet] setDoNotTouch 1
    }
}
puts $report "$stages delay buffers ahead of the $side side"

# SRAM clock pins
# Each SRAM clock pin hangs on a leaf about 50 um away, and with the pin's load
# on that wire its slew was 171 ps at SS. A buffer beside the leaf's driver
# now drives the wire to the pin.
set sram_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set pin [$inst findITerm clk]
    set leaf [$pin getNet]
    set column [lindex [regexp -all -inline {\d+} [$inst getName]] 0]
    lassign [[[$leaf getFirstOutput] getInst] getLocation] x y
    set buffer [odb::dbInst_create $block $sram_master clk_sram$column]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block clk_sram${column}_net]
    $output setSigType CLOCK
    $pin disconnect
    $pin connect $output
    [$buffer findITerm A] connect $leaf
    [$buffer findITerm Y] connect $output
    $buffer setDoNotTouch 1
    $output setDoNotTouch 1
    lappend changed_nets $leaf $output
}

# setup where missed, then hold, at the extracted parasitics
if {[sta::worst_slack -corner slow -max] < 0} {
    repair_timing -setup -setup_margin 0 -repair_tns 100
}
repair_timing -hold -hold_margin 0 -max_buffer_percent 20
puts $report [::eco_summary "after repair, before routing"]

# legalize the new and resized cells alone
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend moved $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
global_connect

foreach inst $moved {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend changed_nets $net
        }
    }
}
set rerouted 0
foreach net [lsort -unique $changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts $report "[llength $moved] new or resized cells, $rerouted nets routed again"
close $report

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
puts [exec cat $eco_report]
