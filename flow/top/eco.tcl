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

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
