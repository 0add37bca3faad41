set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_DIR)
set process [dict get {slow SS typical TT fast FF} $corner]
# views are named after their folder (pea_array or pea_array_compact), the cell after the top module
set level [file tail $out]

# kit cells, context SRAM and the tile's late and hold views of the same corner
# one corner a session: with several loaded, every view takes the slow clock-to-output
# VIEWS_SRAM names the SRAM master (fakeram_256x128, or fakeram_256x64 in pea_array_compact). It is read ahead of
# the database, since a later read changes the order of the arcs in the written model.
set tile_corners [list $corner]
source flow/pe_tile/libraries.tcl
read_liberty [lindex [glob $libraries/asap7sc7p5t_INVBUF_RVT_${process}_nldm_*.lib*] 0]
read_liberty $libraries/$::env(VIEWS_SRAM).lib
read_liberty -max $::env(VIEWS_TILE_LIB)
read_liberty -min $::env(VIEWS_TILE_MIN_LIB)
read_db $::env(VIEWS_DB)
set cell [[ord::get_db_block] getName]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match fakeram_* [$master getName]] && [$master getName] ne $::env(VIEWS_SRAM)} {
      error "$::env(VIEWS_DB) holds [$master getName], not $::env(VIEWS_SRAM)"
    }
  }
}

set tiles [get_cells -quiet -filter "ref_name == pe_tile" *]
if {![llength $tiles] || ![llength [get_lib_cells -quiet pe_tile_$corner/pe_tile]]} {
  error "the tiles are not linked to pe_tile_$corner"
}

# parasitics first, since the port budgets of the SDC read the clock arrivals
read_spef $::env(VIEWS_SPEF)
report_parasitic_annotation

# the func SDC with scan and the reset bypass left free, and without its driving cell
# write_timing_model counts the clock port's driving cell into every arc, so the views are written without it
set source [open $::env(VIEWS_SDC)]
set constraints [read $source]
close $source
set dropped [regsub -all -line {^set_driving_cell .*$} $constraints {} constraints]
if {$dropped != 1} {
  error "expected one set_driving_cell line in $::env(VIEWS_SDC), found $dropped"
}
set views_sdc $out/${level}_views_$corner.sdc
set file [open $views_sdc w]
puts $file $constraints
close $file

set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# clock insertion delay, nominal
# write_timing_model sets the derates aside by itself, so they are left out here for good
unset_timing_derate
source flow/handoff/clock_insertion.tcl
set table [open $out/${level}_clocks_$corner.txt w]
foreach clock {clk_core clk_fabric} {
  puts $table [insertion_row $level $corner $clock registers [register_clock_pins $clock]]
}
set tile_pins [get_pins -of_objects $tiles -filter "name == clk_core"]
puts $table [insertion_row $level $corner clk_core tile_pins $tile_pins]
close $table

# edges at every tile pin within the bounds that the tile's views were written for
set tile_slews_sdc [file dirname $::env(VIEWS_TILE_LIB)]/pe_tile_slews_$corner.sdc
set source [open $tile_slews_sdc]
set tile_slews [read $source]
close $source
if {![regexp -line {^set_input_transition -min (\S+) \[get_ports clk_core\]$} $tile_slews -> fastest]
    || ![regexp -line {^set_input_transition -max (\S+) \[get_ports clk_core\]$} $tile_slews -> slowest]} {
  error "no clock transition range in $tile_slews_sdc"
}
set bounds {}
set pattern {^set_input_transition -max (\S+) \[get_ports (\S+)\]$}
foreach {line slew ports} [regexp -all -line -inline $pattern $tile_slews] {
  if {$ports ne "clk_core"} {
    lappend bounds $ports $slew
  }
}
set outside 0
foreach pin $tile_pins {
  set edges [list [get_property $pin slew_min_rise] [get_property $pin slew_min_fall] \
    [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
  set low [tcl::mathfunc::min {*}$edges]
  set high [tcl::mathfunc::max {*}$edges]
  puts [format "tile clock %s %.1f to %.1f ps" [get_full_name $pin] $low $high]
  if {$low < $fastest || $high > $slowest} {
    incr outside
  }
}
foreach pin [get_pins -of_objects $tiles -filter "direction == input"] {
  set name [get_property $pin name]
  if {$name eq "clk_core"} {
    continue
  }
  set bound ""
  foreach {ports slew} $bounds {
    if {[string match $ports $name]} {
      set bound $slew
      break
    }
  }
  set high [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
  if {$bound eq "" || $high > $bound} {
    puts [format "tile input %s %.1f ps, bound %s" [get_full_name $pin] $high [expr {$bound eq "" ? "none" : $bound}]]
    incr outside
  }
}
if {$outside} {
  error "$outside tile pins have edges outside the bounds that the tile's views were written for"
}

write_timing_model -library_name ${level}_$corner -cell_name $cell $out/${level}_${corner}_model.lib
source flow/handoff/port_arrivals.tcl
write_port_arrivals $out/${level}_${corner}_model.lib $::env(VIEWS_SPEF) $out/${level}_${corner}_arrivals.txt

# abstract with the M8 straps as supply pins too
# pdngen made pins of the M9 straps alone, so the M8 straps of each rail become a second pin here, in this
# session's memory only
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    set bpin [odb::dbBPin_create $bterm]
    set straps 0
    foreach swire [[$block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M8"} {
          odb::dbBox_create $bpin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
          incr straps
        }
      }
    }
    $bpin setPlacementStatus FIRM
    if {!$straps} {
      error "no M8 strap on $name"
    }
    puts "$name: $straps M8 straps added as pin shapes"
  }
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
