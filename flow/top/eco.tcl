source flow/top/open_clocked.tcl

# timing from the routed wires, as the sign-off extraction sees them; the routing still holds shorts, which the
# views' extraction options let it pass
set extract_options [expr {[info exists ::env(VIEW_EXTRACT_OPTIONS)] ? $::env(VIEW_EXTRACT_OPTIONS) : {}}]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$extract_options
write_spef $::env(REPORTS)/eco_before.spef
read_spef $::env(REPORTS)/eco_before.spef
set report [open $::env(REPORTS)/eco_slack.txt w]
puts $report [format "before: setup %.1f ps, tns %.1f ps, hold %.1f ps" [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# every cell on a path that misses setup at the slow corner, or meets it by under 5 ps, takes its SLVT twin; the
# twins share footprint and pins, so the routed wires stay as they are and no net is routed again
set db [ord::get_db]
set swapped {}
for {set round 1} {$round <= 4} {incr round} {
  set count 0
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 5 -corner slow] {
    foreach point [get_property $path points] {
      set inst [$block findInst [get_full_name [get_property [get_property $point pin] instance]]]
      if {$inst eq "NULL" || [dict exists $swapped [$inst getName]]} continue
      if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base flavour]} continue
      set twin [$db findMaster ${base}_ASAP7_75t_SL]
      if {$twin eq "NULL"} continue
      dict set swapped [$inst getName] [$inst getMaster]
      $inst swapMaster $twin
      incr count
    }
  }
  puts $report [format "round %d: %d cells to SLVT, setup %.1f ps, tns %.1f ps" $round $count [worst_slack -max] [total_negative_slack -max]]
  if {$count == 0} break
}

# a swapped cell on a path that now meets hold at the fast corner by under 5 ps goes back, since this extraction
# and sign-off's differ by a few picoseconds
set restored 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 5 -corner fast] {
  foreach point [get_property $path points] {
    set inst [$block findInst [get_full_name [get_property [get_property $point pin] instance]]]
    if {$inst eq "NULL" || ![dict exists $swapped [$inst getName]]} continue
    $inst swapMaster [dict get $swapped [$inst getName]]
    dict unset swapped [$inst getName]
    incr restored
  }
}
puts $report [format "after: %d cells to SLVT, %d restored for hold, setup %.1f ps, tns %.1f ps, hold %.1f ps" \
  [dict size $swapped] $restored [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
close $report

# the grid again, with each cut from M5 to M7 in a stack on its own pad: the stacks' M6 pads took the M8 strap's
# 2 um, over M6's greatest width of 0.64 um; single cuts get M6 patches of 54 nm for the least area, so they stand
# 88 nm apart to keep 32 nm of M6 between them; the kit's fixed vias stream as drawn, and their V7 array closes
# with 11 nm of M7 past its end cuts; straps and their places are those of the pdn stage
# the M9 pins go too, since pdngen draws no strap where a pin already stands
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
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
set stack {-cut_pitch {0.078 0.078} -split_cuts {M6 0.088} -fixed_vias {VIA56 VIA67}}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} {*}$stack
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}
define_pdn_grid -name tiles -macro -cells tsu_tile -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tiles -layers {M5 M8} {*}$stack
pdngen

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
