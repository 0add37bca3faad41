set side $::env(COMPARE_SIDE)
set corner $::env(COMPARE_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]

# the array as its Liberty view inside a harness, or flat with the tile's netlist in every tile
if {$side eq "view"} {
  if {$::env(COMPARE_HOLD_LIBERTY) ne ""} {
    read_liberty -max $::env(COMPARE_LIBERTY)
    read_liberty -min $::env(COMPARE_HOLD_LIBERTY)
  } else {
    read_liberty $::env(COMPARE_LIBERTY)
  }
  read_verilog $::env(COMPARE_HARNESS)
  link_design pea_array_harness
} else {
  set tile_corners [list $corner]
  source flow/pe_tile/libraries.tcl
  read_liberty [lindex [glob $libraries/asap7sc7p5t_INVBUF_RVT_${process}_nldm_*.lib*] 0]

  # the context SRAM masters that the netlist instantiates (256x128, or the 256x64 halves)
  set source [open $::env(COMPARE_TOP_NETLIST)]
  set found [regexp -all -inline -line {^\s*fakeram_\w+} [read $source]]
  close $source
  set srams [lsort -unique [lmap sram $found {string trim $sram}]]
  if {![llength $srams]} {
    puts "FAIL no fakeram instance in $::env(COMPARE_TOP_NETLIST)"
  }
  foreach sram $srams {
    read_liberty $libraries/$sram.lib
  }
  read_verilog $::env(COMPARE_TILE_NETLIST)
  read_verilog $::env(COMPARE_TOP_NETLIST)
  link_design pea_array

  set tiles [get_cells -quiet -filter "ref_name == pe_tile" *]
  foreach tile $tiles {
    if {![llength [get_cells -quiet [get_full_name $tile]/*]]} {
      puts "FAIL [get_full_name $tile] is linked as a black box"
    }
  }
  puts "tiles [llength $tiles]"

  read_spef $::env(COMPARE_TOP_SPEF)
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(COMPARE_TILE_SPEF)
  }
  report_parasitic_annotation
}

# the conditions that write_timing_model works in: ideal clock ports, no driving cell, no derates
# and no uncertainty, with the SDC's load on the outputs
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_fabric -period 2500 [get_ports clk_fabric]
set_propagated_clock [all_clocks]
# each port is timed against one clock at a time, as the view's arcs are
set_clock_groups -asynchronous -group clk_core -group clk_fabric
set_load 10 [all_outputs]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

proc unconnected {port} {
  if {[get_property $port direction] ne "input"} {
    return 0
  }
  set vertex [lindex [[sta::find_pin [get_full_name $port]] vertices] 0]
  set edges [$vertex out_edge_iterator]
  set connected [$edges has_next]
  $edges finish
  return [expr {!$connected}]
}

proc port_slacks {label} {
  global inputs outputs
  foreach clock {clk_core clk_fabric} {
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs
    foreach port [concat $inputs $outputs] {
      # an input that the netlist leaves unconnected reads a slack of 0 rather than none
      if {[unconnected $port]} {
        puts [format "%s %s %s INF INF" $label $clock [get_full_name $port]]
        continue
      }
      puts [format "%s %s %s %s %s" $label $clock [get_full_name $port] [get_property $port slack_max] \
        [get_property $port slack_min]]
    }
    unset_input_delay -clock $clock $inputs
    unset_output_delay -clock $clock $outputs
  }
}

port_slacks PORT

# on-chip variation of the SDC, flat only, to show what the views leave out
if {$side eq "flat"} {
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  foreach sram $srams {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$sram]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$sram]
  }
  port_slacks DERATED
}
puts "DONE $side $corner"
