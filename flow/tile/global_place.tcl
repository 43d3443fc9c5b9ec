source flow/tile/open.tcl

# target density a little above the cells' share of the core, so that the cells spread evenly
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set core [$block getCoreArea]
set density [expr {min(0.9, $cell_area / ([$core dx] * [$core dy]) + 0.06)}]

global_placement -timing_driven -routability_driven -density $density

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
