source flow/top/open.tcl

# target density a little above the cells' share of the core outside the tiles and the keep-out
set cell_area 0.0
set blocked_area 1600e6
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set blocked_area [expr {$blocked_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set density [expr {min(0.9, $cell_area / (double([$core dx]) * [$core dy] - $blocked_area) + 0.06)}]

global_placement -timing_driven -routability_driven -density $density

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
