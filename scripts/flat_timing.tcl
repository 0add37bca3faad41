# inputs come from the FLAT_ variables of the environment, one mode and corner a session
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set analysis $::env(FLAT_ANALYSIS)
set report_file $::env(FLAT_REPORT)
set skew_limit [expr {[info exists ::env(FLAT_SKEW_LIMIT)] ? $::env(FLAT_SKEW_LIMIT) : 30}]
set failures {}

# libraries and netlists
foreach liberty $::env(FLAT_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)

# a tile whose module was not found is linked as a black box and would drop out of the timing
set tiles {}
foreach instance [get_cells -quiet -filter "ref_name == $::env(FLAT_TILE)" *] {
  set name [get_full_name $instance]
  if {![llength [get_cells -quiet $name/*]]} {
    lappend failures "$name is linked as a black box"
  }
  lappend tiles $name
}
if {![llength $tiles]} {
  lappend failures "no instance of $::env(FLAT_TILE) in $::env(FLAT_TOP)"
}
puts "FIGURE flat_tile_instances_${mode}_$corner [llength $tiles]"

# parasitics
# read once, ahead of the SDC, whose port budgets need the clock arrivals. Reading the top's SPEF again on its
# own afterwards drops the tiles' share of every net that crosses a tile boundary.
read_spef $::env(FLAT_TOP_SPEF)
foreach name $tiles {
  read_spef -path $name $::env(FLAT_TILE_SPEF)
}
set listing [file rootname $report_file]_unannotated.txt
report_parasitic_annotation -report_unannotated > $listing
set unannotated {}
set file [open $listing]
foreach line [split [read $file] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  # the tree builder's dummy loads and unused input ports drive no net
  set pin [sta::find_pin $name]
  if {$pin ne "NULL" && [$pin net] ne "NULL"} {
    lappend unannotated $name
  }
}
close $file
if {[llength $unannotated]} {
  lappend failures "[llength $unannotated] connected drivers have no parasitics, first [lindex $unannotated 0]"
}

# constraints with the tree built, so that the SDC propagates every clock
# The port budgets count from the mean arrival at the top's own registers, as
# in sign-off, which reads the tile and the SRAM as views. Flat, the mean would
# also take the 38,000 registers inside the tiles and move 20 ps earlier at FF
# (run pea_array-09), so the registers inside a tile and the SRAM clock pins
# are hidden from the mean while the SDC is read.
rename ::sta::all_registers ::sta::all_registers_with_blocks
proc ::sta::all_registers {args} {
  set found {}
  foreach object [all_registers_with_blocks {*}$args] {
    if {[llength [split [get_full_name $object] /]] > 2} {
      continue
    }
    set instance [expr {"-clock_pins" in $args ? [$object instance] : $object}]
    if {[string match fakeram_* [get_name [$instance cell]]]} {
      continue
    }
    lappend found $object
  }
  return $found
}
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
rename ::sta::all_registers {}
rename ::sta::all_registers_with_blocks ::sta::all_registers
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    lappend failures "clock [get_name $clock] is not propagated"
  }
}

proc is_clock_gate {instance} {
  foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

# move the scan_en constant from the port to the register pins that it holds, leaving the clock gates' SE pins
# free. With SE at 1 OpenSTA drops the kit ICG's unconditional rising CLK to GCLK arc in favour of its falling
# arcs conditioned on ENA and SE, so no rising edge would pass a gate and every gated register would go untimed.
if {$mode eq "shift"} {
  set held {}
  foreach pin [get_pins -hierarchical -filter "direction == input" *] {
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      lappend held $pin
    }
  }
  unset_case_analysis [get_ports scan_en]
  set register_pins {}
  set gate_pins 0
  foreach pin $held {
    set instance [$pin instance]
    if {[sta::pin_sim_logic_value $pin] eq "1"
        || ![llength [get_pins -quiet -of_objects $instance -filter "is_register_clock == 1"]]} {
      continue
    }
    if {[is_clock_gate $instance]} {
      incr gate_pins
    } else {
      lappend register_pins $pin
    }
  }
  set_case_analysis 1 $register_pins
  puts "scan_en held at 1 on [llength $register_pins] register pins, $gate_pins clock gate pins left free"
}

# registers that no active clock edge reaches
sta::worst_slack_cmd max
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set active ""
  set gate 0
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    } elseif {[$edge role] eq "combinational" && [sta::is_clock [$edge to_pin]]} {
      set gate 1
    }
  }
  $edges finish
  if {$gate || $active eq ""} {
    continue
  }
  set paths [$vertex path_iterator $active max]
  if {![$paths has_next]} {
    lappend unclocked [get_full_name $pin]
  }
  $paths finish
}
puts "FIGURE flat_unclocked_registers_${mode}_$corner [llength $unclocked]"
if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] registers get no active clock edge, first [lindex $unclocked 0]"
}

# side of a tile boundary that a pin is on
proc partition {pin_name} {
  global tiles
  foreach tile $tiles {
    if {[string first $tile/ $pin_name] == 0} {
      return $tile
    }
  }
  return top
}

proc kind {from to} {
  if {$from eq "top"} {
    return top_to_tile
  }
  if {$to eq "top"} {
    return tile_to_top
  }
  return tile_to_tile
}

# every pin of every tile except its clock
proc boundary_pins {} {
  global tiles
  set pins {}
  foreach tile $tiles {
    foreach pin [get_pins $tile/*] {
      if {![sta::is_clock $pin]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# {slack startpoint endpoint} of the worst path to each endpoint, worst first. The path ends are read at once,
# because the next search frees them.
proc worst_by_endpoint {side args} {
  set rows {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 {*}$args] {
    lappend rows [list [sta::time_sta_ui [$path_end slack]] [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]
  }
  return [lsort -real -index 0 $rows]
}

proc write_rows {file title rows} {
  puts $file "$title\n"
  puts $file [format "%10s  %-70s %s" slack_ps startpoint endpoint]
  foreach row $rows {
    lassign $row slack start end
    puts $file [format "%10.2f  %-70s %s" $slack $start $end]
  }
  puts $file ""
}

set report [open $report_file w]
puts $report "mode $mode, corner $corner, SDC $::env(FLAT_SDC)"
puts $report "top $::env(FLAT_TOP_NETLIST) with $::env(FLAT_TOP_SPEF)"
puts $report "tile $::env(FLAT_TILE_NETLIST) with $::env(FLAT_TILE_SPEF), [llength $tiles] instances\n"

if {$analysis eq "setup" || $analysis eq "hold"} {
  set side [expr {$analysis eq "setup" ? "max" : "min"}]
  set rows [worst_by_endpoint $side]
  set failing [lmap row $rows {if {[lindex $row 0] >= 0} continue; set row}]
  if {[llength $rows]} {
    puts "FIGURE flat_${analysis}_ns_${mode}_$corner [format %.6f [expr {[lindex $rows 0 0] / 1000.0}]]"
  }
  puts "FIGURE flat_${analysis}_endpoints_${mode}_$corner [llength $rows]"
  puts "FIGURE flat_${analysis}_failing_${mode}_$corner [llength $failing]"

  if {$analysis eq "hold"} {
    set boundary {}
    foreach row [worst_by_endpoint min -through [boundary_pins]] {
      lassign $row slack start end
      lappend boundary [list $slack $start $end [kind [partition $start] [partition $end]]]
    }
    set boundary_failing [lmap row $boundary {if {[lindex $row 0] >= 0} continue; set row}]
    if {[llength $boundary]} {
      puts "FIGURE flat_boundary_hold_ns_${mode}_$corner [format %.6f [expr {[lindex $boundary 0 0] / 1000.0}]]"
    }
    puts "FIGURE flat_boundary_endpoints_${mode}_$corner [llength $boundary]"
    puts "FIGURE flat_boundary_failing_${mode}_$corner [llength $boundary_failing]"
    foreach type {top_to_tile tile_to_top tile_to_tile} {
      set of_type [lsearch -all -inline -index 3 $boundary $type]
      if {[llength $of_type]} {
        lassign [lindex $of_type 0] slack start end
        puts [format "boundary %s: %d endpoints, worst hold %.1f ps, %s to %s" $type [llength $of_type] $slack $start $end]
      } else {
        puts "boundary $type: no endpoint"
      }
    }
  }

  foreach row [lrange $rows 0 4] {
    puts [format "worst %s %.1f ps: %s to %s" $analysis {*}$row]
  }
  write_rows $report "endpoints with negative $analysis slack" $failing
  if {$analysis eq "hold"} {
    write_rows $report "the 50 worst endpoints across a tile boundary" [lrange $boundary 0 49]
  }
  puts $report "worst paths\n"
  close $report
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {cap slew input_pin net} \
    -digits 1 >> $report_file
  if {$analysis eq "hold"} {
    set report [open $report_file a]
    puts $report "\nworst paths across a tile boundary\n"
    close $report
    report_checks -path_delay min -through [boundary_pins] -group_path_count 5 -format full_clock_expanded \
      -fields {cap slew input_pin net} -digits 1 >> $report_file
  }
} elseif {$analysis eq "skew"} {
  # {endpoint launch capture} of every timed path across a tile boundary, with ports as an empty name, and the
  # endpoints that have the limit's count of paths
  proc boundary_paths {limit args} {
    set paths {}
    set count {}
    foreach path_end [find_timing_paths -path_delay min_max -through [boundary_pins] -group_path_count 100000000 \
        -endpoint_path_count $limit -unique_edges_to_endpoint {*}$args] {
      set start [get_property $path_end startpoint]
      set end [get_property $path_end endpoint]
      set end_name [get_full_name $end]
      dict incr count "[$path_end min_max] $end_name"
      set launch ""
      set capture ""
      if {![$start is_top_level_port]} {
        set launch [get_full_name [get_pins -of_objects [$start instance] -filter "is_register_clock == 1"]]
      }
      if {![$end is_top_level_port]} {
        set capture [get_full_name [get_property $path_end endpoint_clock_pin]]
      }
      lappend paths [list $end_name $launch $capture]
    }
    set saturated {}
    dict for {key paths_found} $count {
      if {$paths_found >= $limit} {
        lappend saturated [lindex $key 1]
      }
    }
    return [list $paths [lsort -unique $saturated]]
  }

  # the few endpoints with many paths (reconvergent counters behind a valid bit) are enumerated again alone
  lassign [boundary_paths 64] paths saturated
  if {[llength $saturated]} {
    set paths [lmap path $paths {if {[lindex $path 0] in $saturated} continue; set path}]
    lassign [boundary_paths 100000 -to [get_pins $saturated]] more still_saturated
    lappend paths {*}$more
    puts "[llength $saturated] endpoints enumerated again, [llength $more] paths"
    if {[llength $still_saturated]} {
      lappend failures "[llength $still_saturated] endpoints have 100000 paths across a tile boundary or more, first\
        [lindex $still_saturated 0], so their launch registers may not all be listed"
    }
  }
  set pairs {}
  set to_ports 0
  foreach path $paths {
    lassign $path end_name launch capture
    if {$launch eq "" || $capture eq ""} {
      incr to_ports
      continue
    }
    dict set pairs [list $launch $capture] 1
  }
  puts "[llength $paths] paths across a tile boundary, $to_ports of them from or to a port"

  # arrival of the active edge at a register clock pin, midway between early and late, or "gate" for a clock gate
  proc clock_arrival {pin_name} {
    set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
    set active rise
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q" combinational}} {
        continue
      }
      if {[sta::is_clock [$edge to_pin]]} {
        $edges finish
        return gate
      }
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
    $edges finish
    set times {}
    foreach side {min max} {
      set paths [$vertex path_iterator $active $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock} [$path tag] -> clock mark]} {
          set source [expr {$mark eq "^" ? "rise" : "fall"}]
          lappend times [expr {[$path arrival] - [[sta::find_clock $clock] time $source]}]
        }
      }
      $paths finish
    }
    if {![llength $times]} {
      return ""
    }
    return [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]
  }

  # a clock gate sits upstream of the registers that it clocks, so its enable is judged by the gating check alone
  set arrivals {}
  set rows {}
  set gated {}
  dict for {pair unused} $pairs {
    lassign $pair launch capture
    foreach pin $pair {
      if {![dict exists $arrivals $pin]} {
        dict set arrivals $pin [clock_arrival $pin]
      }
    }
    set launch_time [dict get $arrivals $launch]
    set capture_time [dict get $arrivals $capture]
    if {$capture_time eq "gate"} {
      lappend gated $pair
      continue
    }
    if {$launch_time eq "" || $capture_time eq ""} {
      lappend failures "no clock arrival at [expr {$launch_time eq "" ? $launch : $capture}]"
      continue
    }
    set skew [expr {$launch_time - $capture_time}]
    lappend rows [list [expr {abs($skew)}] $skew $launch_time $capture_time \
      [kind [partition $launch] [partition $capture]] $launch $capture]
  }
  set rows [lsort -real -decreasing -index 0 $rows]
  set over [lmap row $rows {if {[lindex $row 0] <= $skew_limit} continue; set row}]
  if {[llength $rows]} {
    puts "FIGURE boundary_skew_ps_$corner [format %.1f [lindex $rows 0 0]]"
  }
  puts "FIGURE boundary_pairs_$corner [llength $rows]"
  puts "FIGURE boundary_skew_over_$corner [llength $over]"
  foreach type {top_to_tile tile_to_top tile_to_tile} {
    set of_type [lsearch -all -inline -index 4 $rows $type]
    if {[llength $of_type]} {
      lassign [lindex $of_type 0] magnitude skew launch_time capture_time type launch capture
      puts [format "boundary %s: %d register pairs, %d over %g ps, worst skew %.1f ps (%.1f to %.1f), %s to %s" \
        $type [llength $of_type] [llength [lsearch -all -index 4 $over $type]] $skew_limit $skew $launch_time \
        $capture_time $launch $capture]
    } else {
      puts "boundary $type: no register pair"
    }
  }
  puts "[llength $gated] pairs end at a clock gate enable and are left out"
  foreach row [lrange $rows 0 4] {
    lassign $row magnitude skew launch_time capture_time type launch capture
    puts [format "worst skew %.1f ps (%.1f to %.1f): %s to %s" $skew $launch_time $capture_time $launch $capture]
  }

  puts $report "register pairs across a tile boundary, worst first (skew is launch minus capture arrival)\n"
  puts $report [format "%8s %9s %9s  %-13s %-70s %s" skew_ps launch_ps capture_ps kind launch capture]
  foreach row $rows {
    lassign $row magnitude skew launch_time capture_time type launch capture
    puts $report [format "%8.1f %9.1f %9.1f  %-13s %-70s %s" $skew $launch_time $capture_time $type $launch $capture]
  }
  puts $report "\npairs that end at a clock gate enable, left out\n"
  foreach pair $gated {
    puts $report [join $pair "  "]
  }
  close $report
} else {
  lappend failures "unknown analysis $analysis"
  close $report
}

foreach failure $failures {
  puts "FAIL $failure"
}
puts "DONE $mode $corner $analysis"
