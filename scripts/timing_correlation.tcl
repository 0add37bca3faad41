# one view and corner a session, inputs from the CORRELATION_ variables of the environment
set view $::env(CORRELATION_VIEW)
set corner $::env(CORRELATION_CORNER)
set side [expr {$corner eq "FF" ? "min" : "max"}]
set top $::env(CORRELATION_TOP)
set tile $::env(CORRELATION_TILE)
set failures {}

# design
foreach liberty $::env(CORRELATION_LIBERTY) {
  read_liberty $liberty
}
if {$view eq "flat"} {
  read_verilog $::env(CORRELATION_TILE_NETLIST)
  read_verilog $::env(CORRELATION_TOP_NETLIST)
  link_design $top
} else {
  read_liberty $::env(CORRELATION_TILE_LIBERTY)
  read_db $::env(CORRELATION_TOP_DB)
}
set tiles [lmap instance [get_cells -quiet -filter "ref_name == $tile" *] {get_full_name $instance}]
puts "tiles [llength $tiles]"
if {![llength $tiles]} {
  lappend failures "no instance of $tile in $top"
}

# parasitics ahead of the SDC, whose port budgets need the clock arrivals
read_spef $::env(CORRELATION_TOP_SPEF)
if {$view eq "flat"} {
  foreach name $tiles {
    read_spef -path $name $::env(CORRELATION_TILE_SPEF)
  }
}

# The helper that the SDC sources leaves block masters out of the mean clock arrival only in openroad. In sta the
# tiles' registers and the SRAM pins would move the port budgets, so the top variant hides them while the SDC is read.
if {$view eq "flat" && $::env(CORRELATION_BUDGETS) eq "top"} {
  rename ::sta::all_registers ::sta::all_registers_with_macros
  proc ::sta::all_registers {args} {
    global tiles
    set kept {}
    foreach pin [all_registers_with_macros {*}$args] {
      set name [get_full_name $pin]
      if {[string match fakeram_* [get_property [$pin instance] ref_name]]} {
        continue
      }
      if {[lsearch -exact $tiles [lindex [split $name /] 0]] >= 0} {
        continue
      }
      lappend kept $pin
    }
    return $kept
  }
}

set ::clock_tree_built 1
read_sdc $::env(CORRELATION_SDC)
if {[info commands ::sta::all_registers_with_macros] ne ""} {
  rename ::sta::all_registers {}
  rename ::sta::all_registers_with_macros ::sta::all_registers
}
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    lappend failures "clock [get_name $clock] is not propagated"
  }
}

# reference pins that at_mean_arrival chose, with their clock arrival midway between early and late
set output [open $::env(CORRELATION_OUT) w]
sta::worst_slack_cmd max
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  set pin $::clock_arrival::chosen($key)
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrivals $clock]} {
    lappend failures "no arrival of $clock at the reference pin $label"
    continue
  }
  set arrival [lindex [dict get $arrivals $clock] 1]
  puts $output [format "reference\t%s\t%s\t%.2f" $clock $label [sta::time_sta_ui $arrival]]
}

# side of the hierarchy that a pin is on: a tile's name, port or top
proc partition {pin} {
  global tiles
  if {[$pin is_top_level_port]} {
    return port
  }
  set first [lindex [split [get_full_name $pin] /] 0]
  if {[lsearch -exact $tiles $first] >= 0} {
    return $first
  }
  return top
}

# the tile input pin that a flat path enters by: walking back from the endpoint, the net of the last pin inside
# the endpoint's tile, which keeps the port's name
proc entry_pin {path_end} {
  set pins [[$path_end path] pins]
  set end_tile [lindex [split [get_full_name [lindex $pins 0]] /] 0]
  set inside ""
  foreach pin $pins {
    if {[lindex [split [get_full_name $pin] /] 0] ne $end_tile} {
      break
    }
    set inside $pin
  }
  if {$inside eq "" || [$inside net] eq "NULL"} {
    return ""
  }
  return [get_full_name [$inside net]]
}

# tile pins by direction, clocks left out
set tile_inputs {}
set tile_outputs {}
foreach name $tiles {
  foreach pin [get_pins $name/*] {
    if {[sta::is_clock $pin]} {
      continue
    }
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      lappend tile_inputs $pin
    } elseif {$direction eq "output"} {
      lappend tile_outputs $pin
    }
  }
}
set tile_input_names [lmap pin $tile_inputs {get_full_name $pin}]
puts "tile pins [llength $tile_inputs] in, [llength $tile_outputs] out"

# startpoints in the top: its registers and macros other than the tiles, and its data inputs
set top_starts {}
foreach pin [all_registers -clock_pins] {
  if {[partition $pin] eq "top" && [get_property [$pin instance] ref_name] ne $tile} {
    lappend top_starts $pin
  }
}
set inputs [all_inputs -no_clocks]

proc write_row {class key path_end} {
  global output
  puts $output [format "row\t%s\t%s\t%.2f\t%s\t%s" $class $key [sta::time_sta_ui [$path_end slack]] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

proc search {args} {
  global side
  return [find_timing_paths -path_delay $side -group_path_count 100000000 -sort_by_slack {*}$args]
}

# paths that end in the top, keyed by endpoint, with output ports apart because their budgets move with the mean
foreach {source from} [list top [list -from $top_starts] input [list -from $inputs] \
                         tile [list -through $tile_outputs]] {
  set count 0
  foreach path_end [search -endpoint_path_count 1 {*}$from] {
    set end [partition [get_property $path_end endpoint]]
    if {$end eq "top"} {
      set class [dict get {top top_only input input_to_top tile tile_to_top} $source]
    } elseif {$end eq "port"} {
      set class ${source}_to_output
    } else {
      continue
    }
    write_row $class [get_full_name [get_property $path_end endpoint]] $path_end
    incr count
  }
  puts "from $source $count endpoints in the top"
}

# paths into a tile, keyed by the tile input pin. The view ends them at that pin. Flat, several paths are kept for
# each endpoint inside the tile, so that every input pin that reaches it is seen.
if {$view eq "flat"} {
  set into [search -through $tile_inputs -endpoint_path_count 16 -unique_paths_to_endpoint]
} else {
  set into [search -to $tile_inputs -endpoint_path_count 1]
}
set unknown 0
set count 0
foreach path_end $into {
  set start [partition [get_property $path_end startpoint]]
  if {$view eq "flat"} {
    set key [entry_pin $path_end]
    if {$key ni $tile_input_names} {
      incr unknown
      continue
    }
  } else {
    set key [get_full_name [get_property $path_end endpoint]]
  }
  switch -- $start {
    port {set class input_to_tile}
    top {set class top_to_tile}
    default {set class tile_to_tile}
  }
  write_row $class $key $path_end
  incr count
}
puts "into tiles $count paths"
if {$unknown} {
  lappend failures "$unknown paths into a tile enter by no known tile input pin"
}

close $output
foreach failure $failures {
  puts "FAIL $failure"
}
puts "DONE $view $corner"
