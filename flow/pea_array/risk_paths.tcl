# inputs come from the RISK_ variables of the environment, one view and corner a session
foreach name {RISK_BUILD RISK_CORNER RISK_VIEW RISK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set build $::env(RISK_BUILD)
set corner $::env(RISK_CORNER)
set view $::env(RISK_VIEW)
set output_file $::env(RISK_OUT)
set failures {}

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

# pea_array, or its derivative pea_array_compact with the SRAM halves, both with the top module pea_array
set design [expr {[info exists ::env(RISK_DESIGN)] && $::env(RISK_DESIGN) ne "" ? $::env(RISK_DESIGN) : "pea_array"}]
set sram_masters {pea_array fakeram_256x128 pea_array_compact fakeram_256x64}
if {![dict exists $sram_masters $design]} {
  stop "no design $design (pea_array or pea_array_compact)"
}
set sram_master [dict get $sram_masters $design]

if {"$view $corner" ni {{top SS} {top FF} {flat SS} {flat FF} {placed SS}}} {
  stop "no view $view at $corner (top and flat at SS or FF, placed at SS)"
}
# only sta links the flat netlist, which has no LEF behind it, and only openroad reads a database
set in_openroad [expr {[info commands ::ord::get_db_block] ne ""}]
if {$view eq "flat" && $in_openroad} {
  stop "the flat view runs in sta"
}
if {$view ne "flat" && !$in_openroad} {
  stop "the $view view runs in openroad"
}
set side [expr {$corner eq "SS" ? "max" : "min"}]
set check [expr {$corner eq "SS" ? "setup" : "hold"}]

# inputs
set flow [file dirname [file dirname [file normalize [info script]]]]
set top_results $build/$design/results/asap7/$design/base
set tile_results $build/pe_tile/results/asap7/pe_tile/base
set library_corner [dict get {SS slow FF fast} $corner]
set tile_liberty $build/pe_tile/views/pe_tile_$library_corner.lib
set sdc $flow/$design/${design}_func.sdc
set inputs [dict get [dict create \
  top [list $top_results/6_final.odb $top_results/6_final.spef $tile_liberty] \
  placed [list $top_results/3_place.odb $tile_liberty] \
  flat [list $top_results/6_final.v $top_results/6_final.spef $tile_results/6_final.v $tile_results/6_final.spef]] $view]
foreach input [concat $inputs [list $sdc $flow/pe_tile/libraries.tcl]] {
  if {![file isfile $input]} {
    stop "input $input is missing"
  }
}
file mkdir [file dirname $output_file]
set output [open $output_file w]
set paths_file [file rootname $output_file]_paths.rpt
close [open $paths_file w]
set label [expr {$design eq "pea_array" ? $build : "$build ($design)"}]
puts $output "risk paths of $label, view $view at $corner, written by flow/pea_array/risk_paths.tcl"

# libraries
set tile_corners [list $library_corner]
source $flow/pe_tile/libraries.tcl
set process [dict get {slow SS fast FF} $library_corner]
read_liberty [lindex [glob $libraries/asap7sc7p5t_INVBUF_RVT_${process}_nldm_*.lib*] 0]
# the design's SRAM master, read ahead of the design
read_liberty $libraries/$sram_master.lib

# design
if {$view eq "flat"} {
  read_verilog $tile_results/6_final.v
  read_verilog $top_results/6_final.v
  link_design pea_array
} else {
  read_liberty $tile_liberty
  read_db [lindex $inputs 0]
}

set tiles [lmap instance [get_cells -quiet -filter "ref_name == pe_tile" *] {get_full_name $instance}]
if {![llength $tiles]} {
  stop "no instance of pe_tile in $design"
}
foreach name $tiles {
  if {$view eq "flat" ? ![llength [get_cells -quiet $name/*]] : [[get_cells $name] liberty_cell] eq "NULL"} {
    lappend failures "$name is not linked to the tile's [expr {$view eq "flat" ? "netlist" : "Liberty view"}]"
  }
}
set srams [get_cells -quiet -filter "ref_name =~ fakeram_*" *]
if {![llength $srams]} {
  lappend failures "no context SRAM in $design"
}
foreach sram $srams {
  if {[$sram liberty_cell] eq "NULL"} {
    lappend failures "[get_full_name $sram] has no Liberty view"
  }
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts $output "tiles [llength $tiles], context SRAMs [llength $srams]"

# parasitics
if {$view eq "flat"} {
  # read once, ahead of the SDC, as in flat_timing.tcl: a second read of the top's SPEF drops the tiles' share
  read_spef $top_results/6_final.spef
  foreach name $tiles {
    read_spef -path $name $tile_results/6_final.spef
  }
} elseif {$view eq "top"} {
  read_spef $top_results/6_final.spef
} else {
  if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
  }
  source $flow/pea_array/wire_rc.tcl
  estimate_parasitics -placement
}
set listing [file rootname $output_file]_unannotated.txt
report_parasitic_annotation -report_unannotated > $listing
set unannotated {}
set file [open $listing]
foreach line [split [read $file] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  # the tree builder's dummy loads, unused input ports and the east column's unused stream outputs load no net
  set pin [sta::find_pin [string map {\\ {}} $name]]
  if {$pin eq "NULL"} {
    lappend unannotated $name
    continue
  }
  set net [$pin net]
  if {$net ne "NULL" && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                         || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
    lappend unannotated $name
  }
}
close $file
if {[llength $unannotated]} {
  stop "[llength $unannotated] connected drivers have no parasitics, first [lindex $unannotated 0] (see $listing)"
}

# constraints
# The flow sets SDC_SCAN_FREE for repair, while functional timing holds scan_en and test_mode at 0.
unset -nocomplain ::env(SDC_SCAN_FREE)
if {$view ne "placed"} {
  set ::clock_tree_built 1
}
# The port budgets count from the mean arrival at the top's own registers. openroad leaves the tiles and SRAMs
# out of that mean, and in the flat sta session their registers are hidden while the SDC is read, as in
# flat_timing.tcl.
if {$view eq "flat"} {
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
}
read_sdc $sdc
if {$view eq "flat"} {
  rename ::sta::all_registers {}
  rename ::sta::all_registers_with_blocks ::sta::all_registers
}

# analysis settings of sign-off's timing sessions
if {$view ne "placed"} {
  set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
if {$view eq "top"} {
  read_spef $top_results/6_final.spef
} elseif {$view eq "placed"} {
  estimate_parasitics -placement
}

# a class's worst path over every path group: one line in the output, the full path in the paths file
proc record {class item path_end} {
  global output paths_file view check
  set slack [sta::time_sta_ui [$path_end slack]]
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set line [format "PATH %-6s %-16s %-26s %-5s %9.2f  %s  %s" $view $class $item $check $slack $start $end]
  puts $line
  puts $output $line
  set file [open $paths_file a]
  puts $file "$class $item"
  close $file
  sta::set_report_path_format full_clock_expanded
  sta::set_report_path_fields 1 0 0 1 1 1 0 0
  sta::set_report_path_digits 1
  sta::redirect_file_append_begin $paths_file
  sta::report_path_end $path_end
  sta::redirect_file_end
  return $slack
}

proc worst {class item args} {
  global side failures
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {![llength $ends]} {
    lappend failures "$class $item: no path found"
    return ""
  }
  set path_end [lindex $ends 0]
  foreach candidate $ends {
    if {[$candidate slack] < [$path_end slack]} {
      set path_end $candidate
    }
  }
  return [record $class $item $path_end]
}

proc figure {text} {
  global output
  puts $text
  puts $output $text
}

# selections
set register_cells [all_registers -cells]
proc registers {pattern} {
  global register_cells failures
  set found [lmap cell $register_cells {if {![regexp $pattern [get_full_name $cell]]} continue; set cell}]
  if {![llength $found]} {
    lappend failures "no register matches $pattern"
  }
  return $found
}

# by exact name, since the bus brackets in a register's name would read as a pattern
proc data_pins {cells} {
  set pins {}
  foreach cell $cells {
    set pin [sta::find_pin [get_full_name $cell]/D]
    if {$pin ne "NULL"} {
      lappend pins $pin
    }
  }
  return $pins
}

proc tile_pins {pattern} {
  global tiles failures
  set pins {}
  foreach tile $tiles {
    lappend pins {*}[get_pins -quiet $tile/$pattern]
  }
  if {![llength $pins]} {
    lappend failures "no tile pin matches $pattern"
  }
  return $pins
}

# functional capture pins: register D pins, clock gate enables and output ports, without the scan hops
set data_ends [data_pins $register_cells]
foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *] {
  lappend data_ends [sta::find_pin [get_full_name $gate]/ENA]
}
lappend data_ends {*}[all_outputs]

set tile_stall [registers {^u_flow\.tile_stall\$}]
set context_valid [registers {^u_dist\.context_valid\$}]
set column_data [registers {^u_dist\.g_column\[\d\]\.column_data\[}]
set core_reset [registers {^u_core_reset\.rst_n\$}]

# worst over the design
set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]
if {[llength $ends]} {
  set path_end [lindex $ends 0]
  foreach candidate $ends {
    if {[$candidate slack] < [$path_end slack]} {
      set path_end $candidate
    }
  }
  record overall worst $path_end
} else {
  lappend failures "no timed path"
}

if {$view in {top placed}} {
  # context, stall and reset into the tile pins
  worst context_to_tiles ctx_data_pins -to [tile_pins ctx_data*]
  worst context_to_tiles ctx_valid_pins -to [tile_pins ctx_valid]
  worst context_to_tiles stall_pins -to [tile_pins stall]
  worst context_to_tiles reset_pins -to [tile_pins rst_core_n]
}

if {$view eq "top"} {
  # context path segments, sequencer address to the tile pins
  set sram_inputs [lmap pin [get_pins -of_objects $srams -filter "direction == input"] {
    if {[sta::is_clock $pin]} continue
    set pin
  }]
  set captured [registers {^u_store\.g_column\[\d\]\.captured\[}]
  set decision [registers {^u_flow\.decision_q\$}]
  worst context_path into_sram_pins -to $sram_inputs
  worst context_path sram_to_captured -from $srams -to [data_pins $captured]
  worst context_path captured_to_column_data -from $captured -to [data_pins $column_data]
  worst context_path column_data_to_tiles -from $column_data -to [tile_pins ctx_data*]
  worst context_path into_decision_q -to [data_pins $decision]
  worst context_path decision_q_to_tile_stall -from $decision -to [data_pins $tile_stall]
  worst context_path advance_to_loads -from [registers {^u_flow\.advance\$}] -to $data_ends

  # worst slack by unit, where a tile or SRAM pin at either end decides the unit
  proc unit_of {start end} {
    foreach master {pe_tile fakeram_*} unit {"tile boundary" "context SRAM paths"} {
      foreach pin [list $start $end] {
        if {![$pin is_top_level_port] && [string match $master [get_property [$pin instance] ref_name]]} {
          return $unit
        }
      }
    }
    set name [get_full_name $end]
    if {[$end is_top_level_port]} {
      switch -glob $name {
        row_in_ready* { return "row input buffers" }
        row_out* { return "row output FIFOs" }
        ahb_* { return "AHB" }
        default { return "other ports" }
      }
    }
    switch -regexp $name {
      {^g_row\[\d\]\.u_in\.} { return "row input buffers" }
      {^g_row\[\d\]\.u_out\.} { return "row output FIFOs" }
      {^u_sequencer\.} { return "sequencer" }
      {^u_ahb\.} { return "AHB" }
      {^u_store\.} { return "context store registers" }
      {^u_dist\.} { return "context distribution" }
      {^u_flow\.} { return "flow control" }
      {^u_(command|status)\.} { return "crossings" }
      {^u_(core|fabric)_reset\.} { return "reset synchronizers" }
    }
    return other
  }
  set count {}
  set unit_worst {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set unit [unit_of [get_property $path_end startpoint] [get_property $path_end endpoint]]
    dict incr count $unit
    if {![dict exists $unit_worst $unit] || [$path_end slack] < [[dict get $unit_worst $unit] slack]} {
      dict set unit_worst $unit $path_end
    }
  }
  foreach unit [lsort [dict keys $unit_worst]] {
    set slack [record unit [string map {" " _} $unit] [dict get $unit_worst $unit]]
    figure [format "UNIT %-26s endpoints %6d" $unit [dict get $count $unit]]
  }

  # fan-out of the single drivers through buffers and inverters
  proc fanout {label cells} {
    set buffers {}
    set masters {}
    set tile_loads 0
    set other_loads 0
    set front [get_pins -of_objects $cells -filter "direction == output"]
    while {[llength $front]} {
      set next {}
      foreach pin $front {
        set net [$pin net]
        if {$net eq "NULL"} {
          continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          set cell [[$load instance] liberty_cell]
          if {[get_property [$load instance] ref_name] eq "pe_tile"} {
            incr tile_loads
          } elseif {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
            lappend buffers [get_full_name [$load instance]]
            dict incr masters [get_name $cell]
            lappend next {*}[get_pins -of_objects [$load instance] -filter "direction == output"]
          } else {
            incr other_loads
          }
        }
      }
      set front $next
    }
    figure [format "FANOUT %-14s tile pins %3d, other loads %4d, through %3d buffers and inverters (%s)" $label \
      $tile_loads $other_loads [llength $buffers] [join [lmap {master number} $masters {list $master $number}] ", "]]
  }
  fanout tile_stall $tile_stall
  fanout context_valid $context_valid
  fanout core_reset $core_reset
  fanout advance [registers {^u_flow\.advance\$}]

  # transition at the tile input pins
  set rows {}
  foreach tile $tiles {
    foreach pin [get_pins $tile/* -filter "direction == input"] {
      if {![llength [$pin vertices]] || [sta::is_clock $pin]} {
        continue
      }
      regsub {\[\d+\]$} [get_name [$pin port]] {} group
      lappend rows [list [get_property $pin slew_max] $group [get_full_name $pin]]
    }
  }
  set rows [lsort -real -decreasing -index 0 $rows]
  foreach group [lsort -unique [lmap row $rows {lindex $row 1}]] {
    set members [lsearch -all -inline -index 1 $rows $group]
    set values [lmap row $members {lindex $row 0}]
    set over_250 [llength [lmap value $values {if {$value <= 250} continue; set value}]]
    set over_320 [llength [lmap value $values {if {$value <= 320} continue; set value}]]
    figure [format "SLEW %-12s pins %4d, worst %6.1f ps at %s, median %6.1f ps, over 250 ps %3d, over 320 ps %3d" \
      $group [llength $values] [lindex $values 0] [lindex $members 0 2] [lindex $values [expr {[llength $values] / 2}]] \
      $over_250 $over_320]
  }

  foreach row {0 1 2 3} {
    set members [lmap member [lsearch -all -inline -index 1 $rows ctx_data] {
      if {![string match *u_tile_r${row}_* [lindex $member 2]]} continue
      set member
    }]
    set worst_pin [sta::find_pin [lindex $members 0 2]]
    set driver [lindex [get_pins -of_objects [$worst_pin net] -filter "direction == output"] 0]
    figure [format "SLEW ctx_data row %d: pins %d, worst %.1f ps at %s (driven by %s), median %.1f ps" $row \
      [llength $members] [lindex $members 0 0] [lindex $members 0 2] [get_full_name $driver] \
      [lindex $members [expr {[llength $members] / 2}] 0]]
  }

  # worst transition against its limit anywhere in the top
  sta::redirect_string_begin
  report_check_types -max_slew -digits 1
  set text [sta::redirect_string_end]
  if {[regexp -line {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)} $text -> pin limit slew slack]} {
    figure [format "SLEW worst_pin    %s %.1f ps against %.1f ps" $pin $slew $limit]
  } else {
    lappend failures "no pin in report_check_types -max_slew"
  }

  # outline of each tile, and the context data drivers by tile row
  set block [ord::get_db_block]
  foreach tile $tiles {
    set box [[$block findInst $tile] getBBox]
    figure [format "TILE %-24s %8.2f %8.2f %8.2f %8.2f" $tile [ord::dbu_to_microns [$box xMin]] \
      [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
  foreach row {0 1 2 3} {
    set chains {}
    set heights {}
    set distances {}
    set row_pins {}
    foreach tile $tiles {
      if {[string match *u_tile_r${row}_* $tile]} {
        lappend row_pins {*}[get_pins $tile/ctx_data*]
      }
    }
    foreach pin $row_pins {
      # buffers and inverters from the tile pin back to its distribution register
      set repeaters {}
      set driver [lindex [get_pins -of_objects [$pin net] -filter "direction == output"] 0]
      while {$driver ne ""} {
        set cell [[$driver instance] liberty_cell]
        if {$cell eq "NULL" || !([$cell is_buffer] || [$cell is_inverter])} {
          break
        }
        lappend repeaters [$driver instance]
        set input [lindex [get_pins -of_objects [$driver instance] -filter "direction == input"] 0]
        set driver [lindex [get_pins -of_objects [$input net] -filter "direction == output"] 0]
      }
      if {![llength $repeaters]} {
        lappend failures "[get_full_name $pin] is driven by no repeater"
        continue
      }
      dict incr chains [join [lreverse [lmap repeater $repeaters {regsub {_ASAP7_75t} [get_property $repeater ref_name] {}}]] >]
      set box [[$block findInst [get_full_name [lindex $repeaters 0]]] getBBox]
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      lassign [[[$block findInst [get_full_name [$pin instance]]] findITerm [get_name [$pin port]]] getAvgXY] \
        found pin_x pin_y
      lappend heights $y
      lappend distances [expr {abs($x - [ord::dbu_to_microns $pin_x]) + abs($y - [ord::dbu_to_microns $pin_y])}]
    }
    set heights [lsort -real $heights]
    set distances [lsort -real $distances]
    figure [format "DRIVERS row %d: %d pins, last repeater at y %.1f to %.1f um, %.1f um from the pin in the median and\
      %.1f um at most (Manhattan)" $row [llength $distances] [lindex $heights 0] [lindex $heights end] \
      [lindex $distances [expr {[llength $distances] / 2}]] [lindex $distances end]]
    foreach {chain number} $chains {
      figure [format "CHAIN row %d: %3d nets %s" $row $number $chain]
    }
  }
}

if {$view eq "flat"} {
  # accumulate loop, worst over the instances and each instance's own
  set accumulators [registers {/g_pair\[\d\]\.u_pair\.s5_acc\[}]
  worst accumulate into_s5_acc -to [data_pins $accumulators]
  worst accumulate loop -from $accumulators -to [data_pins $accumulators]
  set instance_slacks {}
  foreach tile $tiles {
    set mine [lmap cell $accumulators {if {[string first $tile/ [get_full_name $cell]] != 0} continue; set cell}]
    set path_end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -to [data_pins $mine]] 0]
    lappend instance_slacks [sta::time_sta_ui [$path_end slack]]
  }
  set instance_slacks [lsort -real $instance_slacks]
  figure [format "INSTANCES accumulate into_s5_acc %s, %d instances from %.1f to %.1f ps" $check \
    [llength $instance_slacks] [lindex $instance_slacks 0] [lindex $instance_slacks end]]

  # context register and stall inside the tiles
  worst tile_context from_s0_ctx -from [registers {/s0_ctx\[}] -to $data_ends
  worst tile_context from_stall_q -from [registers {/stall_q\$}] -to $data_ends
  worst tile_context from_reset_q -from [registers {/reset_q\$}] -to $data_ends

  # context, stall and reset from the top to the registers behind the tile pins
  worst context_to_tiles column_data -from $column_data -through [tile_pins ctx_data*]
  worst context_to_tiles context_valid -from $context_valid -through [tile_pins ctx_valid]
  worst context_to_tiles tile_stall -from $tile_stall -through [tile_pins stall]
  worst context_to_tiles core_reset -from $core_reset -through [tile_pins rst_core_n]

  # pipeline stages inside the tiles as stage_slack.tcl names them, worst over the instances
  set tile_outputs [lsort -unique [lmap pin [get_pins [lindex $tiles 0]/* -filter "direction == output"] {
    regsub {\[\d+\]$} [get_name [$pin port]] {}
  }]]
  proc stage_of {pin} {
    global tiles tile_outputs
    if {[$pin is_top_level_port] || [get_name [$pin port]] eq "SI"} {
      return ""
    }
    set name [get_full_name [$pin instance]]
    set tile [lindex [split $name /] 0]
    if {$tile ni $tiles} {
      return ""
    }
    set leaf [lindex [split $name ./] end]
    if {[regexp {^s([0-8])_} $leaf -> stage]} {
      return S$stage
    }
    if {[regexp {^(stall_q|reset_q)\M} $leaf -> register]} {
      return $register
    }
    regsub {\$.*$} $leaf {} base
    regsub {\[\d+\]$} $base {} base
    if {$base in $tile_outputs} {
      return S8
    }
    return ""
  }
  set count {}
  set stage_worst {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set stage [stage_of [get_property $path_end endpoint]]
    if {$stage eq ""} {
      continue
    }
    dict incr count $stage
    if {![dict exists $stage_worst $stage] || [$path_end slack] < [[dict get $stage_worst $stage] slack]} {
      dict set stage_worst $stage $path_end
    }
  }
  foreach stage {S0 S1 S2 S3 S4 S5 S6 S7 S8 stall_q reset_q} {
    if {![dict exists $stage_worst $stage]} {
      lappend failures "stage $stage has no timed endpoint"
      continue
    }
    record stage $stage [dict get $stage_worst $stage]
    figure [format "STAGE %-8s endpoints %6d" $stage [dict get $count $stage]]
  }
}

close $output
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "DONE $view $corner"
