# a tile's Liberty view counts as a register too, so its pins are left to their own row
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "pe_tile"} {
      lappend pins $pin
    }
  }
  return $pins
}

# early, mean and late arrival of the rising clock edge over a set of clock pins, in ps
proc insertion_row {level corner clock sinks pins} {
  if {![llength $pins]} {
    error "no $sinks of $clock at $corner"
  }
  set early {}
  set late {}
  set total 0.0
  foreach pin $pins {
    set min [get_property $pin arrival_min_rise]
    set max [get_property $pin arrival_max_rise]
    if {![string is double -strict $min] || ![string is double -strict $max]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    lappend early $min
    lappend late $max
    set total [expr {$total + ($min + $max) / 2.0}]
  }
  return [format "CLOCKS %s %s %s %s %d %.1f %.1f %.1f" $level $corner $clock $sinks [llength $pins] \
    [tcl::mathfunc::min {*}$early] [expr {$total / [llength $pins]}] [tcl::mathfunc::max {*}$late]]
}
