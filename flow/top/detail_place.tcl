source flow/top/open.tcl

estimate_parasitics -placement

# a buffer at every port, then slew, capacitance and fanout repair
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L
# with the enable held, repair would skip the scan enable nets, whose upper levels span the die
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length 1000
set_case_analysis 0 [get_ports scan_en]

# the whole scan enable tree stays as it now stands, since setup repair would take out buffers on a constant net
set front [list [[$block findBTerm scan_en] getNet]]
while {[llength $front]} {
  set next {}
  foreach net $front {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        lappend next [[$inst findITerm Y] getNet]
      }
    }
  }
  set front $next
}

# setup repair under ideal clocks, held to the 70% that the floorplan check allows; the check counts a tile by its
# cells, the repair by its outline
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu ** 2}]
set outlines 0.0
set tiles 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set outlines [expr {$outlines + [$master getWidth] * double([$master getHeight]) / $dbu ** 2}]
    incr tiles
  }
}
set top_share [expr {0.70 * ($core_area - 1600.0) - $tiles * $::env(TILE_CELL_AREA)}]
set limit [expr {100.0 * ($outlines + $top_share) / $core_area}]
puts [format "detail place: repair held to %.1f%% of the core, %.0f um2 for the top's own cells" $limit $top_share]
repair_timing -setup -max_utilization $limit
detailed_placement

# legalization moves the repair's cells out of the crowded hub and channel, so setup is repaired once more
estimate_parasitics -placement
repair_timing -setup -max_utilization $limit
detailed_placement
check_placement -verbose

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
