set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_DIR)
set process [dict get {slow SS typical TT fast FF} $corner]

# kit cells, context SRAM and the tile's view of the same corner
# one corner a session: with several loaded, every view takes the slow clock-to-output
set tile_corners [list $corner]
source flow/pe_tile/libraries.tcl
read_liberty [lindex [glob $libraries/asap7sc7p5t_INVBUF_RVT_${process}_nldm_*.lib*] 0]
read_liberty $libraries/fakeram_256x128.lib
read_liberty $::env(VIEWS_TILE_LIB)
read_db $::env(VIEWS_DB)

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
set views_sdc $out/pea_array_views_$corner.sdc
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
set table [open $out/pea_array_clocks_$corner.txt w]
foreach clock {clk_core clk_fabric} {
  puts $table [insertion_row pea_array $corner $clock registers [register_clock_pins $clock]]
}
set tile_pins [get_pins -of_objects $tiles -filter "name == clk_core"]
puts $table [insertion_row pea_array $corner clk_core tile_pins $tile_pins]
close $table

write_timing_model -library_name pea_array_$corner -cell_name pea_array $out/pea_array_$corner.lib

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
  write_abstract_lef -bloat_occupied_layers $out/pea_array.lef
}
