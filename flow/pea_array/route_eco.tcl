# repair of the routed top by threshold-voltage swaps
# The trunk was balanced against the register tree on placement estimates,
# which put the register tree about 65 ps early at SS against the extracted
# wires. Here the boundary offset and hold are measured on the extracted
# routed database and mended by swapping cells for their RVT twins, which
# share the LVT and SLVT footprints and pins, so no wire is touched. An
# incremental route after new buffers rerouted every net on this database.
set block [ord::get_db_block]
set eco_spef $::env(RESULTS_DIR)/5_2_eco.spef
set eco_report [open $::env(REPORTS_DIR)/5_2_eco.txt w]

proc ::eco_summary {title} {
    set lines [list $title]
    foreach corner {slow fast} {
        lappend lines [format "  %s setup %.1f ps, hold %.1f ps" $corner \
            [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
    }
    return [join $lines \n]
}

# extracted timing of the routed database
# extract_parasitics drops the router's patches from the database it runs on
# (run pea_array-08 reached the GDS with none of its 37,000, and sign-off's
# routing and DRC checks found the minimum areas and via enclosures they had
# mended), so the extraction runs in a session of its own.
set extraction [open $::env(RESULTS_DIR)/5_2_eco_extract.tcl w]
puts $extraction [join [list \
    "read_db $::env(RESULTS_DIR)/5_2_route.odb" \
    "define_process_corner -ext_model_index 0 X" \
    "extract_parasitics -ext_model_file $::env(RCX_RULES)" \
    "write_spef $eco_spef"] \n]
close $extraction
exec $::env(OPENROAD_EXE) -no_splash -no_init -threads $::env(NUM_CORES) -exit $::env(RESULTS_DIR)/5_2_eco_extract.tcl \
    > $::env(LOG_DIR)/5_2_eco_extract.log 2>@1
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $eco_spef
}
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(TOP_FLOW)/hold_margin.tcl
puts $eco_report [::eco_summary "routed"]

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

proc ::offsets {pins insertions} {
    lassign [::clock_arrival::measure clk_core] name registers means
    set result {}
    foreach corner {slow fast} {
        set total 0.0
        foreach pin $pins {
            set total [expr {$total + [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_core $corner]}]
        }
        dict set result $corner [expr {$total / [llength $pins] + [dict get $insertions $corner] - [dict get $means $corner]}]
    }
    dict set result mean [expr {([dict get $result slow] + [dict get $result fast]) / 2}]
    return $result
}

proc ::offset_text {offsets} {
    format "%+.1f ps slow, %+.1f ps fast, mean %+.1f ps" [expr {[dict get $offsets slow] * 1e12}] \
        [expr {[dict get $offsets fast] * 1e12}] [expr {[dict get $offsets mean] * 1e12}]
}

proc ::rvt_twin {inst} {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(L|SL)$} $name {_ASAP7_75t_R} twin]} {
        return ""
    }
    set cells [get_lib_cells -quiet */$twin]
    if {![llength $cells]} {
        return ""
    }
    return [lindex $cells 0]
}

proc ::slvt_twin {inst} {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} twin]} {
        return ""
    }
    set cells [get_lib_cells -quiet */$twin]
    if {![llength $cells]} {
        return ""
    }
    return [lindex $cells 0]
}

# the leaf buffer of a register's clock and the port-leaf chain above it
proc ::capture_clock_buffers {register} {
    set found {}
    set net [[$register findITerm CLK] getNet]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set inst [[$net getFirstOutput] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        if {[llength $found] && ![string match port_leaf_* [$inst getName]]} break
        lappend found $inst
        set net [[$inst findITerm A] getNet]
    }
    return $found
}

# returns each swapped instance with its former master
proc ::swap_to_slvt {insts} {
    set swapped {}
    foreach inst $insts {
        set twin [::slvt_twin $inst]
        if {$twin eq ""} continue
        lappend swapped [list $inst [[$inst getMaster] getName]]
        ::replace_held $inst $twin
    }
    return $swapped
}

proc ::replace_held {inst cell} {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell [get_cells [$inst getName]] $cell
    $inst setDoNotTouch $held
}

proc ::swap_to_rvt {insts} {
    set swapped 0
    foreach inst $insts {
        set twin [::rvt_twin $inst]
        if {$twin eq ""} continue
        replace_cell [get_cells [$inst getName]] $twin
        incr swapped
    }
    return $swapped
}

# register side of the core clock tree, by depth from the clock port
# The trunk to the tiles is left as built. Every other buffer and inverter
# in the core tree, through the clock gates, is a candidate.
set port_net [$block findNet clk_core]
set depth_of {}
set frontier [list $port_net]
set depth 0
while {[llength $frontier]} {
    incr depth
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match clk_trunk_* [$inst getName]] || ![regexp {^(BUF|INV|HB|ICG)} $master]} continue
            if {[dict exists $depth_of [$inst getName]]} continue
            dict set depth_of [$inst getName] $depth
            set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
            if {$output ne "NULL"} {
                lappend next $output
            }
        }
    }
    set frontier $next
}

# The register side is made later one level at a time from the port until
# the offset's mean over both corners changes sign, and the better of the
# last two levels is kept.
set ::eco_masters {}
dict for {name at} $depth_of {
    dict set ::eco_masters $name [[[$block findInst $name] getMaster] getName]
}
set offsets [::offsets $tile_pins $tile_insertion]
puts $eco_report "boundary offset [::offset_text $offsets]"
set levels 0
if {[dict get $offsets mean] > 8e-12} {
    set best [list [list [expr {abs([dict get $offsets mean])}] 0]]
    for {set level 1} {$level <= $depth} {incr level} {
        set insts {}
        dict for {name at} $depth_of {
            if {$at == $level} {
                set inst [$block findInst $name]
                if {![$inst isDoNotTouch]} {
                    lappend insts $inst
                }
            }
        }
        set swapped [::swap_to_rvt $insts]
        set offsets [::offsets $tile_pins $tile_insertion]
        puts $eco_report "  level $level: $swapped cells to RVT, [::offset_text $offsets]"
        lappend best [list [expr {abs([dict get $offsets mean])}] $level]
        set levels $level
        if {[dict get $offsets mean] <= 0} break
    }
    set keep [lindex [lsort -real -index 0 $best] 0 1]
    # a level past the best one goes back to its own flavour
    for {set level [expr {$keep + 1}]} {$level <= $levels} {incr level} {
        dict for {name at} $depth_of {
            if {$at != $level} continue
            set inst [$block findInst $name]
            if {[string match *_ASAP7_75t_R [[$inst getMaster] getName]] && ![string match ICG* [[$inst getMaster] getName]]} {
                set original [dict get $::eco_masters $name]
                replace_cell [get_cells $name] [lindex [get_lib_cells */$original] 0]
            }
        }
    }
    set offsets [::offsets $tile_pins $tile_insertion]
    puts $eco_report "kept levels 1 to $keep: [::offset_text $offsets]"
}

# hold by RVT swaps of the buffers on each violating path
# Paths within 1 ps of hold count as violating, since run 10's swaps stopped at +0.1 ps. The
# search takes its slack bound in the library's unit (ps here): run 11 gave it 1e-12 and stopped at +0.0 ps.
for {set round 1} {$round <= 8} {incr round} {
    set ends [find_timing_paths -path_delay min -corner fast -group_path_count 2000 -slack_max 1.0]
    if {![llength $ends]} break
    set insts {}
    foreach end $ends {
        set buffers 0
        foreach pin [[$end path] pins] {
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
            set output [$inst findITerm Y]
            if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} continue
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [::rvt_twin $inst] ne ""} {
                dict set insts [$inst getName] $inst
                incr buffers
            }
        }
        # a hop with no buffer left gets a slower launching register, and once
        # that is RVT an earlier capture clock from SLVT on its leaf and port-leaf chain
        # (the path's pins run from the endpoint back to the clock port)
        if {!$buffers} {
            set capture [sta::sta_to_db_inst [[[$end path] pin] instance]]
            set launch ""
            foreach pin [lrange [[$end path] pins] 1 end] {
                set inst [sta::sta_to_db_inst [$pin instance]]
                if {$inst ne "NULL" && $inst ne $capture && [[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} {
                    set launch $inst
                    break
                }
            }
            if {$launch ne "" && [::rvt_twin $launch] ne "" && ![string match *_R [[$launch getMaster] getName]]} {
                dict set insts [$launch getName] $launch
            } elseif {[$capture findITerm CLK] ne "NULL"} {
                foreach buffer [::capture_clock_buffers $capture] {
                    if {[::slvt_twin $buffer] ne ""} {
                        dict set clock_insts [$buffer getName] $buffer
                    }
                }
            }
        }
    }
    set swapped [::swap_to_rvt [dict values $insts]]
    if {[info exists clock_insts]} {
        set clock_swapped [::swap_to_slvt [dict values $clock_insts]]
        unset clock_insts
        if {[sta::worst_slack -corner slow -max] < 0} {
            foreach pair $clock_swapped {
                lassign $pair inst master
                ::replace_held $inst [lindex [get_lib_cells */$master] 0]
            }
            puts $eco_report "  [llength $clock_swapped] capture clock buffers to SLVT would break setup at SS, put back"
        } else {
            puts $eco_report "  [llength $clock_swapped] capture clock buffers to SLVT"
            incr swapped [llength $clock_swapped]
        }
    }
    puts $eco_report [format "hold round %d: %d endpoints within 1 ps of hold at FF, %d buffers to RVT, worst now %.1f ps" \
        $round [llength $ends] $swapped [sta::worst_slack -corner fast -min]]
    if {!$swapped} {
        foreach end $ends {
            set pins [[$end path] pins]
            puts $eco_report [format "  left: %s to %s" [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]]]
        }
        break
    }
}

puts $eco_report [::eco_summary "after the swaps"]

# delay cells and slew buffers, rerouted incrementally
# What the swaps leave is mended with new cells: repair_design on the
# extracted slews, then an RVT buffer ahead of each capture pin still short
# of hold at FF. Only new and resized cells are legalised, and only the nets
# on their pins lose their wires before the incremental route.
# The detailed router then works over the whole die: on run pea_array-09
# it stopped 14 minutes in with DRT-1231 on a pin whose net was not touched.
# The stage therefore runs only where ECO_DELAY_CELLS is 1, and the flow
# keeps hold margin at the tree and at global route instead.
if {$::env(ECO_DELAY_CELLS)} {
    set masters_before {}
    foreach inst [$block getInsts] {
        dict set masters_before [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental

    set cells_before [llength [$block getInsts]]
    repair_design -slew_margin 0
    puts $eco_report "slew repair on the extracted nets: [expr {[llength [$block getInsts]] - $cells_before}] buffers"

    set hold_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
    set hold_margin 3.0
    set inserted 0
    for {set round 1} {$round <= 3} {incr round} {
        set ends [find_timing_paths -path_delay min -corner fast -group_path_count 2000 -slack_max $hold_margin]
        if {![llength $ends]} break
        # a new search frees the path ends of the last one, so the pins are taken first
        set pins [lmap end $ends {[$end path] pin}]
        set loads {}
        foreach pin $pins {
            set setup [find_timing_paths -path_delay max -corner slow -to $pin]
            if {[llength $setup] && [[lindex $setup 0] slack] < 40e-12} {
                puts $eco_report [format "  no delay cell at %s: setup %.1f ps at SS" [get_full_name $pin] [expr {[[lindex $setup 0] slack] * 1e12}]]
                continue
            }
            dict lappend loads [get_full_name [get_nets -of_objects $pin]] $pin
        }
        if {![dict size $loads]} break
        dict for {net pins} $loads {
            incr inserted
            set first [sta::sta_to_db_pin [lindex $pins 0]]
            lassign [$first getAvgXY] found x y
            insert_buffer -buffer_cell $hold_cell -load_pins $pins \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name eco_hold_$inserted -net_name eco_hold_net_$inserted
        }
        puts $eco_report [format "delay round %d: %d endpoints within %.0f ps of hold at FF, %d delay cells so far, worst now %.1f ps" \
            $round [llength $ends] [expr {$hold_margin * 1e12}] $inserted [expr {[sta::worst_slack -corner fast -min] * 1e12}]]
    }

    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
            lappend touched $inst
        }
    }
    puts $eco_report "new or resized cells: [llength $touched]"

    if {[llength $touched]} {
        set locked {}
        set touched_names {}
        foreach inst $touched {
            dict set touched_names [$inst getName] 1
        }
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $touched_names [$inst getName]]} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        check_placement -verbose

        set rerouted 0
        foreach inst $touched {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                set wire [$net getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                    incr rerouted
                }
            }
        }
        global_connect
        global_route -end_incremental
        set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1]
        append_env_var route_args dbProcessNode -db_process_node 1
        append_env_var route_args OR_SEED -or_seed 1
        append_env_var route_args OR_K -or_k 1
        append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
        append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
        detailed_route {*}$route_args
        puts $eco_report "incremental route of $rerouted nets"
    }
}
close $eco_report
puts [exec cat $::env(REPORTS_DIR)/5_2_eco.txt]
