# timing from the routed wires, as the sign-off extraction sees them
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(REPORTS)/eco_before.spef
read_spef $::env(REPORTS)/eco_before.spef
report_worst_slack -max > $::env(REPORTS)/eco_slack.txt
report_worst_slack -min >> $::env(REPORTS)/eco_slack.txt

# where every cell stands and what it is, to find the nets that the repair touches
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# small margins, since this extraction and sign-off's differ by a few picoseconds either way
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5

# repair leaves a few paths of the fused unit's adder short (run tile-10 before this step: -3.3 ps at sign-off,
# -11.8 ps here); every cell on a path within 10 ps of failing at the slow corner takes its SLVT twin, which has the
# same footprint and pins, and a swap on a path that then meets hold at the fast corner by under 5 ps goes back
set db [ord::get_db]
set swapped {}
for {set round 1} {$round <= 4} {incr round} {
  set count 0
  foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max 10 -corner slow] {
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
  if {$count == 0} break
}
foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max 5 -corner fast] {
  foreach point [get_property $path points] {
    set inst [$block findInst [get_full_name [get_property [get_property $point pin] instance]]]
    if {$inst eq "NULL" || ![dict exists $swapped [$inst getName]]} continue
    $inst swapMaster [dict get $swapped [$inst getName]]
    dict unset swapped [$inst getName]
  }
}
puts "eco: [dict size $swapped] cells to SLVT"

# the scan enable tree is constant under either mode's case analysis, so this timer leaves its slews unchecked,
# while sign-off checks them: they are repaired with the enable free
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: [dict size $touched] nets rerouted"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# options of the router at hand come from the make include of the tools
set route_options [expr {[info exists ::env(ROUTE_OPTIONS)] ? $::env(ROUTE_OPTIONS) : {}}]
set report $::env(REPORTS)/eco_drc.rpt
detailed_route -output_drc $report -droute_end_iter 64 -verbose 1 {*}$route_options

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
