# tile outputs into the array's registers
# The tile's Liberty views carry no derate in their arcs, and their fast
# clock-to-output is the late one. Flat timing of run pea_array-09 read these
# paths up to 9.3 ps worse at FF than the views did, so the flow repairs them
# with 10 ps of hold uncertainty more than the clock's at the capture registers.
set tile_cells [get_cells -quiet -filter "ref_name == pe_tile" *]
set tile_outputs [get_pins -quiet -of_objects $tile_cells -filter "direction == output"]
set tile_capture {}
foreach cell [get_fanout -from $tile_outputs -endpoints_only -only_cells] {
    if {[get_property $cell ref_name] eq "pe_tile"} continue
    set clock_pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
    if {[llength $clock_pin]} {
        lappend tile_capture $clock_pin
    }
}
set_clock_uncertainty -hold 18 $tile_capture
puts "hold margin of 10 ps on [llength $tile_capture] registers fed from the tiles"
