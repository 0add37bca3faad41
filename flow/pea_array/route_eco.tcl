# repair of the routed top by threshold-voltage swaps
# The trunk was balanced against the register tree on placement estimates,
# which put the register tree about 65 ps early at SS against the extracted
# wires. Here the boundary offset and hold are measured on the extracted
# routed database and mended by swapping cells for their RVT twins, which
# share the LVT and SLVT footprints and pins, so no wire is touched. An
# incremental route after new buffers rerouted every net on this database.
set block [ord::get_db_block]
set eco_spef $::env(RESULTS_DIR)/5_2_eco.spef
set ::eco_report [open $::env(REPORTS_DIR)/5_2_eco.txt w]
set eco_report $::eco_report

# extracted timing of the routed database
# extract_parasitics drops the router's patches from the database it runs on
# (run pea_array-08 reached the GDS with none of its 37,000, and sign-off's
# routing and DRC checks found the minimum areas and via enclosures they had
# mended), so the extraction runs in a session of its own, on the database as
# last saved.
proc ::eco_extract {odb spef} {
    set script $::env(RESULTS_DIR)/[file rootname [file tail $spef]]_extract.tcl
    set extraction [open $script w]
    puts $extraction [join [list \
        "read_db $odb" \
        "define_process_corner -ext_model_index 0 X" \
        "extract_parasitics -ext_model_file $::env(RCX_RULES)" \
        "write_spef $spef"] \n]
    close $extraction
    exec $::env(OPENROAD_EXE) -no_splash -no_init -threads $::env(NUM_CORES) -exit $script \
        > $::env(LOG_DIR)/[file rootname [file tail $spef]]_extract.log 2>@1
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# the flow's routing layers, which the database does not keep for clocks
proc ::eco_routing_layers {} {
    source $::env(PLATFORM_DIR)/fastroute.tcl
    set_routing_layers -clock M4-M7
}

# incremental route of the nets whose pins changed since global_route
# -start_incremental, with only the new cells legalised
proc ::eco_reroute {added nets label} {
    set block [ord::get_db_block]
    if {[llength $added]} {
        set names {}
        foreach inst $added {
            dict set names [$inst getName] 1
        }
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $names [$inst getName]]} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        check_placement -verbose
    }
    set destroyed 0
    foreach net [lsort -unique $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    global_connect
    global_route -end_incremental
    set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_${label}_drc.rpt -verbose 1]
    append_env_var route_args dbProcessNode -db_process_node 1
    append_env_var route_args OR_SEED -or_seed 1
    append_env_var route_args OR_K -or_k 1
    append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    # The router can stop with DRT-1231 on a pin without an access point on a
    # net that was not touched (run pea_array-09). The nets of the pins that it
    # names in the stage's log lose their wires too, and it runs once more.
    if {[catch {detailed_route {*}$route_args} message]} {
        set log_file [lindex [glob -nocomplain $::env(LOG_DIR)/5_3_fillcell*.log] 0]
        set pins {}
        if {$log_file ne ""} {
            set log [open $log_file]
            set text [read $log]
            close $log
            set found [regexp -all -inline -line {DRT-1231\] (?:Inst pin |Pin )?(\S+?)(?: \(\S+\))? does not have} $text]
            set pins [lsort -unique [lmap {whole pin} $found {set pin}]]
        }
        if {![llength $pins]} {
            error "eco_reroute ($label): detailed_route failed ($message), and the log names no pin without access"
        }
        foreach pin_name $pins {
            set pin [sta::find_pin $pin_name]
            if {$pin eq "" || $pin eq "NULL"} {
                error "eco_reroute ($label): detailed_route failed on $pin_name, which is not found"
            }
            set net [[sta::sta_to_db_pin $pin] getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts $::eco_report "  incremental route ($label): DRT-1231 on [join $pins {, }]; their nets routed again"
        detailed_route {*}$route_args
    }
    puts $::eco_report "  incremental route ($label): [llength $added] new cells, [llength [lsort -unique $nets]] nets, $destroyed wires routed again"
}

::eco_extract $::env(RESULTS_DIR)/5_2_route.odb $eco_spef
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(TOP_FLOW)/hold_margin.tcl

# port budgets of one corner, as sign-off sets them
# The SDC sets each port's budget against the register nearest the mean clock
# arrival (at_mean_arrival). Sign-off loads one corner a session, and so takes
# the register nearest that corner's mean; with both corners loaded here, the
# helper takes the one nearest both. In run pea_array-11c the two choices lay
# 1.9 ps apart at FF, and the stage passed row_in_data[86] at +1.2 ps that
# sign-off failed at -0.8 ps. The SDC is therefore read again with the
# helper's arrivals limited to one corner, ahead of each judgement at it.
proc ::eco_one_corner {command code result op} {
    if {![info exists ::eco_budget_corner] || ![string match */signoff/sdc.tcl [lindex $command end]]} return
    rename ::clock_arrival::at_vertex ::clock_arrival::at_vertex_all
    proc ::clock_arrival::at_vertex {vertex edge {upright 0}} {
        set found {}
        dict for {clock corners} [at_vertex_all $vertex $edge $upright] {
            if {[dict exists $corners $::eco_budget_corner]} {
                dict set found $clock $::eco_budget_corner [dict get $corners $::eco_budget_corner]
            }
        }
        return $found
    }
}
trace add execution source leave ::eco_one_corner
proc ::eco_budgets {corner} {
    set ::eco_budget_corner $corner
    source $::env(TOP_SDC)
    unset ::eco_budget_corner
    rename ::clock_arrival::at_vertex ""
    rename ::clock_arrival::at_vertex_all ::clock_arrival::at_vertex
    set_propagated_clock [all_clocks]
    source $::env(TOP_FLOW)/hold_margin.tcl
    set ::eco_budgets_of $corner
}
proc ::eco_summary {title} {
    set lines [list $title]
    foreach {corner side} {slow max fast min} {
        ::eco_budgets $corner
        lappend lines [format "  %s setup %.1f ps, hold %.1f ps (port budgets of the %s corner)" $corner \
            [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min] $corner]
    }
    return [join $lines \n]
}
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

# setup kept at SS by the hold rounds, in ps
set ::eco_setup_keep_ps 5.0
# each swapped cell's master before its first swap to RVT, by instance name
set ::eco_rvt_from {}
# cells that the hold rounds put back for setup, not swapped again
set ::eco_rvt_refused {}
proc ::swap_to_rvt {insts} {
    set swapped 0
    foreach inst $insts {
        set twin [::rvt_twin $inst]
        if {$twin eq ""} continue
        if {![dict exists $::eco_rvt_from [$inst getName]]} {
            dict set ::eco_rvt_from [$inst getName] [[$inst getMaster] getName]
        }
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
proc ::eco_hold_rounds {label} {
    for {set round 1} {$round <= 8} {incr round} {
        ::eco_budgets fast
        set ends [find_timing_paths -path_delay min -corner fast -group_path_count 2000 -slack_max 1.0]
        if {![llength $ends]} break
        # The path ends are named now, since the SDC reads and searches below free them.
        # In run pea_array-15 a round whose capture clock swaps were all put back
        # printed the ends after those reads, and the stage stopped with signal 11.
        set left {}
        foreach end $ends {
            set pins [[$end path] pins]
            lappend left [format "  left: %s to %s" [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]]]
        }
        set insts {}
        foreach end $ends {
            set buffers 0
            foreach pin [[$end path] pins] {
                set inst [sta::sta_to_db_inst [$pin instance]]
                if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
                set output [$inst findITerm Y]
                if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} continue
                if {[dict exists $::eco_rvt_refused [$inst getName]]} continue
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
                if {$launch ne "" && [::rvt_twin $launch] ne "" && ![string match *_R [[$launch getMaster] getName]]
                    && ![dict exists $::eco_rvt_refused [$launch getName]]} {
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
        # Setup at SS is judged again with the slow corner's port budgets. In run
        # pea_array-12s the rounds took an input-port path from +49.9 to +4.7 ps
        # unseen, since each round reads the fast corner's budgets. A swap on a path
        # left within the setup keep at SS is put back.
        if {$swapped} {
            ::eco_budgets slow
            set returned 0
            foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 500 -slack_max $::eco_setup_keep_ps] {
                foreach pin [[$end path] pins] {
                    set inst [sta::sta_to_db_inst [$pin instance]]
                    if {$inst eq "NULL"} continue
                    set name [$inst getName]
                    if {![dict exists $insts $name]} continue
                    set master [[$inst getMaster] getName]
                    if {![string match *_R $master]} continue
                    set original [dict get $::eco_rvt_from $name]
                    ::replace_held $inst [lindex [get_lib_cells */$original] 0]
                    dict unset insts $name
                    dict set ::eco_rvt_refused $name 1
                    incr returned
                }
            }
            ::eco_budgets fast
            if {$returned} {
                puts $::eco_report "  $returned buffers put back, their paths within $::eco_setup_keep_ps ps of setup at SS"
                incr swapped -$returned
            }
        }
        if {[info exists clock_insts]} {
            set clock_swapped [::swap_to_slvt [dict values $clock_insts]]
            unset clock_insts
            ::eco_budgets slow
            set setup_after [sta::worst_slack -corner slow -max]
            ::eco_budgets fast
            if {$setup_after < $::eco_setup_keep_ps * 1e-12} {
                foreach pair $clock_swapped {
                    lassign $pair inst master
                    ::replace_held $inst [lindex [get_lib_cells */$master] 0]
                }
                puts $::eco_report "  [llength $clock_swapped] capture clock buffers to SLVT would break setup at SS, put back"
            } else {
                puts $::eco_report "  [llength $clock_swapped] capture clock buffers to SLVT"
                incr swapped [llength $clock_swapped]
            }
        }
        puts $::eco_report [format "hold round %d (%s): %d endpoints within 1 ps of hold at FF, %d buffers to RVT, worst now %.1f ps" \
            $round $label [llength $ends] $swapped [sta::worst_slack -corner fast -min]]
        flush $::eco_report
        if {!$swapped} {
            puts $::eco_report [join $left \n]
            break
        }
    }

}

# boundary clock trim (clock_trim.tcl), then hold
set ::env(CLOCK_TRIM) [expr {[info exists ::env(CLOCK_TRIM)] ? $::env(CLOCK_TRIM) : 1}]
if {$::env(CLOCK_TRIM)} {
    source $::env(TOP_FLOW)/clock_trim.tcl
    puts $eco_report "boundary clock trim, aim [format %.0f [expr {$::trim_aim * 1e12}]] ps"
    set flat [::trim_flat routed $eco_spef]
    # Step 1 needs an incremental detailed route. On run pea_array-11's
    # database (run 12u) the router took every net of the die again, 21 GB
    # and 20 minutes an iteration, left 711 violations after two iterations,
    # stopped with DRT-1231 on a scan pin that the step had not touched, and
    # began a full route. The step is therefore off unless
    # CLOCK_TRIM_STRUCTURE is 1; the tree stage moves the leaves instead.
    set nets {}
    if {$::env(CLOCK_TRIM_STRUCTURE)} {
        lassign [::trim_structure $flat] added nets
    }
    if {[llength $nets]} {
        ::eco_reroute $added $nets trim
        set eco_spef $::env(RESULTS_DIR)/5_2_eco_trim.spef
        orfs_write_db $::env(RESULTS_DIR)/5_2_eco_trim.odb
        ::eco_extract $::env(RESULTS_DIR)/5_2_eco_trim.odb $eco_spef
        puts $eco_report [::eco_summary "after step 1, extracted again"]
        set flat [::trim_flat step1 $eco_spef]
    }
    ::trim_swaps $flat
    set flat [::trim_flat step2 $eco_spef]
    puts $eco_report [::eco_summary "after step 2"]
}

::eco_hold_rounds swaps
puts $eco_report [::eco_summary "after the swaps"]

# delay cells, rerouted incrementally
# What the swaps leave short of hold at FF gets an RVT buffer ahead of each
# capture pin within 3 ps of hold, where setup at SS has 40 ps to give. Only
# the new cells are legalised, only the nets on their pins are routed again,
# and the database is extracted anew before a last set of swap rounds. On run
# pea_array-09 the detailed router stopped 14 minutes into such a round with
# DRT-1231 on a pin whose net was not touched. With ECO_DELAY_CELLS at auto,
# the default, the round runs only where the swaps leave hold short at FF.
set delay_cells $::env(ECO_DELAY_CELLS)
if {$delay_cells eq "auto"} {
    ::eco_budgets fast
    set delay_cells [expr {[sta::worst_slack -corner fast -min] < 0}]
}
if {$delay_cells} {
    ::eco_budgets fast
    ::eco_routing_layers
    global_route -start_incremental
    set hold_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
    set ends [find_timing_paths -path_delay min -corner fast -group_path_count 2000 -slack_max 3.0]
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
    set added {}
    set nets {}
    set inserted 0
    dict for {net pins} $loads {
        incr inserted
        set first [sta::sta_to_db_pin [lindex $pins 0]]
        lassign [$first getAvgXY] found x y
        insert_buffer -buffer_cell $hold_cell -load_pins $pins \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_hold_$inserted -net_name eco_hold_net_$inserted
        set inst [$block findInst eco_hold_$inserted]
        lappend added $inst
        lappend nets [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]
    }
    puts $eco_report "delay cells: [llength $ends] endpoints within 3 ps of hold at FF, $inserted delay cells"
    ::eco_reroute $added $nets delay
    set eco_spef $::env(RESULTS_DIR)/5_2_eco_delay.spef
    orfs_write_db $::env(RESULTS_DIR)/5_2_eco_delay.odb
    ::eco_extract $::env(RESULTS_DIR)/5_2_eco_delay.odb $eco_spef
    puts $eco_report [::eco_summary "after the delay cells, extracted again"]
    ::eco_hold_rounds "after the delay cells"
    puts $eco_report [::eco_summary "at the end"]
}
# slew at SS on the extracted routed database
# Repair at global route fixes slew on the estimate with a quarter in hand
# (SLEW_MARGIN), and the routed wires can still end over the limit: in run
# pea_array-13e sign-off found wire4968/A at 321.6 ps against the kit's 320 ps
# at SS, driven by wire4969 (BUFx6f, about 148 um away). Each driver of a pin
# whose transition at SS is over the aim below is swapped to its SLVT twin,
# which keeps footprint and pins, and kept where the pin's transition falls,
# setup at SS keeps ::eco_setup_keep_ps and hold at FF stays above zero on the
# paths through the driver. In pea_array the tile's pins and the SRAMs' are
# left out, since their limits are the tile's budget and the SRAM model's.
# pea_array_compact limits every net to 250 ps in its SDC, tile pins included,
# and sets its own aim and list (ECO_SLEW_AIM_PS, ECO_SLEW_SKIP).
set ::eco_slew_aim_ps [expr {[info exists ::env(ECO_SLEW_AIM_PS)] ? $::env(ECO_SLEW_AIM_PS) : 304.0}]
set ::eco_slew_skip [expr {[info exists ::env(ECO_SLEW_SKIP)] ? $::env(ECO_SLEW_SKIP) : "pe_tile fakeram_256x128"}]
proc ::eco_slew_round {} {
    ::eco_budgets slow
    sta::find_timing_cmd 0
    set cells [get_cells -filter [join [lmap master $::eco_slew_skip {set master "ref_name != $master"}] " && "]]
    set over {}
    set read 0
    foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
        incr read
        set slew [get_property $pin slew_max]
        if {$slew eq ""} continue
        if {$slew > $::eco_slew_aim_ps} {
            lappend over [list [get_full_name $pin] $slew]
        }
    }
    if {$read == 0} {
        error "route_eco: no input pin read for slew"
    }
    puts $::eco_report [format "slew at SS: %d of %d input pins over %.0f ps" [llength $over] $read $::eco_slew_aim_ps]
    set swapped {}
    set judged {}
    foreach item [lsort -real -decreasing -index 1 $over] {
        lassign $item pin_name before
        set pin [get_pins $pin_name]
        set net [get_nets -of_objects $pin]
        # clock nets are the trim's, which has set their arrivals
        if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
            puts $::eco_report [format "  %s %.1f ps: on clock net %s, left to the trim" $pin_name $before [get_full_name $net]]
            continue
        }
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1} {
            puts $::eco_report [format "  %s %.1f ps: no single driving pin, left" $pin_name $before]
            continue
        }
        set driver [lindex $drivers 0]
        # each driver is judged once, at its worst load
        if {[dict exists $judged [get_full_name $driver]]} continue
        dict set judged [get_full_name $driver] 1
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> stem flavour]} {
            puts $::eco_report [format "  %s %.1f ps: driver %s (%s) has no faster twin" $pin_name $before [$inst getName] $master]
            continue
        }
        set twin [lindex [get_lib_cells -quiet */${stem}_ASAP7_75t_SL] 0]
        if {$twin eq ""} {
            puts $::eco_report [format "  %s %.1f ps: no SLVT twin of %s" $pin_name $before $master]
            continue
        }
        ::replace_held $inst $twin
        sta::find_timing_cmd 0
        set after [get_property $pin slew_max]
        set setup [find_timing_paths -path_delay max -corner slow -through $driver]
        set setup_slack [expr {[llength $setup] ? [[lindex $setup 0] slack] * 1e12 : 1e3}]
        if {$after >= $before || $setup_slack < $::eco_setup_keep_ps} {
            ::replace_held $inst [lindex [get_lib_cells */$master] 0]
            puts $::eco_report [format "  %s %.1f ps: %s %s to SLVT gives %.1f ps, setup %.1f ps at SS; put back" \
                $pin_name $before [$inst getName] $master $after $setup_slack]
            continue
        }
        lappend swapped [list $inst $master $pin_name $before $after $setup_slack [get_full_name $driver]]
    }
    # hold at FF through each swapped driver, with the fast corner's budgets
    if {[llength $swapped]} {
        ::eco_budgets fast
        sta::find_timing_cmd 0
    }
    foreach record $swapped {
        lassign $record inst master pin_name before after setup_slack driver_name
        set driver [get_pins $driver_name]
        set hold [find_timing_paths -path_delay min -corner fast -through $driver]
        set hold_slack [expr {[llength $hold] ? [[lindex $hold 0] slack] * 1e12 : 1e3}]
        if {$hold_slack < 0} {
            ::replace_held $inst [lindex [get_lib_cells */$master] 0]
            puts $::eco_report [format "  %s %.1f ps: %s %s to SLVT gives %.1f ps, hold %.1f ps at FF; put back" \
                $pin_name $before [$inst getName] $master $after $hold_slack]
            continue
        }
        puts $::eco_report [format "  %s %.1f ps: %s %s to %s, %.1f ps; setup %.1f ps at SS, hold %.1f ps at FF on its paths" \
            $pin_name $before [$inst getName] $master [[$inst getMaster] getName] $after $setup_slack $hold_slack]
    }
    ::eco_budgets slow
    sta::find_timing_cmd 0
    set worst 0.0
    set left 0
    foreach item $over {
        set slew [get_property [get_pins [lindex $item 0]] slew_max]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $::eco_slew_aim_ps} {
            incr left
        }
    }
    puts $::eco_report [format "  after the swaps: %d of those pins over %.0f ps, worst %.1f ps" $left $::eco_slew_aim_ps $worst]
}
::eco_slew_round
puts $eco_report [::eco_summary "after the slew round"]

# last misses mended with new wires (ECO_REROUTE)
# Two misses of run pea_array-16 had no swap left: the transition at SS at
# wire4953/A (334.8 ps after its driver went SLVT, on a 156 um context net
# driven by a BUFx6f) and the skew between row 3's near_full register and the
# tile that feeds it at FF (38.5 ps, against 30), whose leaf the swaps could
# not make earlier. Here a buffer that still drives a pin over the slew aim is
# replaced by BUFx12f, and a top register whose flat boundary pairs stay more
# than the aim apart moves to the ungated leaf within 80 um whose registers
# arrive where every pair of it comes nearest the aim at SS and FF. Only the
# moved cells are legalised and only the nets on their pins are routed again
# (eco_reroute), and the database is extracted anew before another set of hold
# and slew rounds. The step is off unless ECO_REROUTE is 1.
proc ::eco_ungated_leaf {net} {
    set port_net [[ord::get_db_block] findNet clk_core]
    set hops 0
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
        if {$net eq "NULL" || [incr hops] > 40} {
            return 0
        }
    }
    return 1
}

# the worst distance outside [max(partner) - aim, min(partner) + aim] at either corner, in seconds
proc ::eco_pair_miss {entry shifts aim} {
    set worst 0.0
    foreach corner {slow fast} {
        set arrival [expr {[dict get $entry $corner arrival] + [dict get $shifts $corner]}]
        foreach partner [dict get $entry $corner.partners] {
            set worst [expr {max($worst, abs($arrival - $partner) - $aim)}]
        }
    }
    return $worst
}

if {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE)} {
    ::eco_routing_layers
    global_route -start_incremental
    set moved {}
    set reroute_nets {}

    # slew: drivers still over the aim at SS
    ::eco_budgets slow
    sta::find_timing_cmd 0
    set cells [get_cells -filter [join [lmap master $::eco_slew_skip {set master "ref_name != $master"}] " && "]]
    set judged {}
    set big [lindex [get_lib_cells */BUFx12f_ASAP7_75t_SL] 0]
    foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $::eco_slew_aim_ps} continue
        set net [get_nets -of_objects $pin]
        if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1} continue
        set driver [lindex $drivers 0]
        if {[dict exists $judged [get_full_name $driver]]} continue
        dict set judged [get_full_name $driver] 1
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        set master [[$inst getMaster] getName]
        if {![regexp {^BUFx(2|3|4|4f|5|6f|8|10)_ASAP7_75t_} $master]} {
            puts $::eco_report [format "reroute: %s %.1f ps at SS, driver %s (%s) is no buffer to enlarge" \
                [get_full_name $pin] $slew [$inst getName] $master]
            continue
        }
        ::replace_held $inst $big
        sta::find_timing_cmd 0
        set after [get_property $pin slew_max]
        puts $::eco_report [format "reroute: %s %.1f ps at SS, driver %s %s to BUFx12f_ASAP7_75t_SL, %.1f ps before the new route" \
            [get_full_name $pin] $slew [$inst getName] $master $after]
        lappend moved $inst
        foreach term {A Y} {
            lappend reroute_nets [[$inst findITerm $term] getNet]
        }
    }

    # boundary pairs still over the limit after the trim
    set aim $::trim_aim
    set limit 30e-12
    set leaves {}
    foreach register_pin [sta::all_registers -clock_pins] {
        set db_pin [sta::sta_to_db_pin $register_pin]
        if {$db_pin eq "NULL"} continue
        set net [$db_pin getNet]
        if {$net eq "NULL"} continue
        dict lappend leaves [$net getName] [get_full_name $register_pin]
    }
    dict for {top entry} $flat {
        set none [dict create slow 0.0 fast 0.0]
        set miss [::eco_pair_miss $entry $none $aim]
        if {$miss <= $limit - $aim} continue
        set pin [sta::find_pin $top]
        set iterm [sta::sta_to_db_pin $pin]
        set old_net [$iterm getNet]
        set here [::trim_arrival $top]
        lassign [$iterm getAvgXY] found x y
        set best [list $miss ""]
        dict for {net_name pins} $leaves {
            if {$net_name eq [$old_net getName]} continue
            set net [[ord::get_db_block] findNet $net_name]
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            lassign [$driver getAvgXY] found dx dy
            if {abs($dx - $x) + abs($dy - $y) > [ord::microns_to_dbu 80.0]} continue
            if {![::eco_ungated_leaf $net]} continue
            set shifts {}
            foreach corner {slow fast} {
                set total 0.0
                foreach other $pins {
                    set total [expr {$total + [dict get [::trim_arrival $other] $corner]}]
                }
                dict set shifts $corner [expr {$total / [llength $pins] - [dict get $here $corner]}]
            }
            set trial [::eco_pair_miss $entry $shifts $aim]
            if {$trial < [lindex $best 0]} {
                set best [list $trial $net_name $shifts]
            }
        }
        if {[lindex $best 1] eq ""} {
            puts $::eco_report [format "reroute: %s %.1f ps outside the aim, no leaf within 80 um does better" $top [expr {$miss * 1e12}]]
            continue
        }
        lassign $best trial net_name shifts
        set new_net [[ord::get_db_block] findNet $net_name]
        $iterm disconnect
        $iterm connect $new_net
        puts $::eco_report [format "reroute: %s %.1f ps outside the aim, to %s from %s (shift %+.1f / %+.1f ps at SS / FF), %.1f ps outside by its registers" \
            $top [expr {$miss * 1e12}] $net_name [$old_net getName] [expr {[dict get $shifts slow] * 1e12}] \
            [expr {[dict get $shifts fast] * 1e12}] [expr {$trial * 1e12}]]
        lappend reroute_nets $old_net $new_net
    }

    if {[llength $reroute_nets]} {
        ::eco_reroute $moved $reroute_nets reroute
        set eco_spef $::env(RESULTS_DIR)/5_2_eco_reroute.spef
        orfs_write_db $::env(RESULTS_DIR)/5_2_eco_reroute.odb
        ::eco_extract $::env(RESULTS_DIR)/5_2_eco_reroute.odb $eco_spef
        puts $eco_report [::eco_summary "after the reroute, extracted again"]
        ::trim_flat reroute $eco_spef
        ::eco_hold_rounds "after the reroute"
        ::eco_slew_round
        puts $eco_report [::eco_summary "after the reroute's rounds"]
    } else {
        puts $eco_report "reroute: nothing to mend"
    }
}

if {$::env(CLOCK_TRIM)} {
    puts $eco_report [::trim_port_text "at the end of the stage"]
}

# the later stages keep the SDC as the flow reads it, with both corners
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(TOP_FLOW)/hold_margin.tcl
close $eco_report
puts [exec cat $::env(REPORTS_DIR)/5_2_eco.txt]
