source flow/top/open.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2 and straps on M5 for the top's own cells, and a mesh on M8 and M9, whose M9 straps are the pins;
# the keep-out's obstructions on M1 to M5 stop the lower layers there
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
# M8 at its widest (2 um), since each strap feeds the tiles' M5 straps through the stacks where they cross; M9 at
# its widest and densest, 2 um straps every 3 um, so that each bump meets several straps of its rail
#
# the static drop analysis draws a tile's current from the middle of each of its M5 straps, where each micron of
# M5 to the nearest stack added about 8 mV in trials, so a pair of straps crosses the middle row of both tile
# rows, six pitches apart: the VDD strap's lower edge 0.3 um above that row and the VSS strap's upper edge 0.7 um
# below it, since VDD's bumps lie further from the tiles' middles
set tile_middles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend tile_middles [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  }
}
set tile_middles [lsort -real -unique $tile_middles]
set m8_pitch [expr {round(([lindex $tile_middles end] - [lindex $tile_middles 0]) / 6.0 * 1000) / 1000.0}]
set core_south [expr {[[$block getCoreArea] yMin] / 1000.0}]
set m8_offset [expr {fmod([lindex $tile_middles 0] + 0.3 - 2.0 - $core_south, $m8_pitch)}]
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# a stack's M6 pad would take the whole 2 um of the M8 strap, over M6's greatest width of 0.64 um, so each cut
# from M5 to M7 gets a pad of its own; the cut count, and with it the drop, stays as it was
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078} -split_cuts {M6 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# each tile joins the mesh by via stacks from M8 down to its M5 straps
define_pdn_grid -name tiles -macro -cells tsu_tile -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch {0.078 0.078} -split_cuts {M6 0.078}
pdngen

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
