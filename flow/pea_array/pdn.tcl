source $::env(FLOORPLAN_GEOMETRY)

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 and M9 carry no resistance in the platform's technology LEF, which stops
# the flow's drop analysis; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# standard-cell rails and straps, die-wide M6 and M7
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0

# bump mesh
# M8 and M9 straps of each rail lie 5 um either side of that rail's bumps, so
# the offsets come from the floorplan. pdngen counts a strap's offset to its
# centre line from the core's lower left.
lassign [dict get $::floorplan core] core_x core_y
set pitch [dict get $::floorplan mesh pitch]
set width [dict get $::floorplan mesh width]
lassign [dict get $::floorplan mesh VDD] power_x power_y
lassign [dict get $::floorplan mesh VSS] ground_x ground_y
foreach {layer axis origin} [list M9 x $core_x M8 y $core_y] {
    set power [expr {fmod([set power_$axis] - $origin + 2 * $pitch, $pitch)}]
    set ground [expr {fmod([set ground_$axis] - $origin + 2 * $pitch, $pitch)}]
    if {$power < $ground} {
        add_pdn_stripe -grid top -layer $layer -width $width -pitch $pitch -offset $power \
            -spacing [expr {$ground - $power - $width}] -starts_with POWER
    } else {
        add_pdn_stripe -grid top -layer $layer -width $width -pitch $pitch -offset $ground \
            -spacing [expr {$power - $ground - $width}] -starts_with GROUND
    }
}

# vias
# V6 and V8 arrays at pdngen's own pitch break the spacing of the DRC deck, so
# those cuts get explicit pitches.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# The core grid's straps stop at each macro's halo. At the rows' own halo of
# 1.08 um the M5 straps ended short of the last rail under each tile and SRAM
# edge, which then had no via along the macro's width: in run pea_array-08 that
# rail, fed from the channel ends 65 um apart, gave the worst drop on VDD
# (2.56%). At 0.5 um the straps reach that rail and still end 1 um from the macro.
set macro_strap_halo [list 0.5 0.5 0.5 0.5]

# tiles: their M5 supply straps meet the die-wide M6 straps
define_pdn_grid -name tile -macro -cells pe_tile -voltage_domains CORE \
    -halo $macro_strap_halo
add_pdn_connect -grid tile -layers {M5 M6}

# context SRAMs: M5 straps across their M4 supply pins (fakeram_256x128 in
# pea_array, fakeram_256x64 in pea_array_compact)
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match fakeram_* [[$inst getMaster] getName]]} {
        lappend sram_masters [[$inst getMaster] getName]
    }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] -voltage_domains CORE \
    -halo $macro_strap_halo
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
