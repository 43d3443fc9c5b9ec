source flow/tile/open.tcl

# outline frozen from 70% utilization of the core by the routed tile's cells (run tile-7, 5,007.95 um2); the
# synthesized cells with their scan and clock tree growth are reported beside it
set utilization 0.70
set routed_cell_area 5007.95
set die_width 62.208
set margin 0.54

set synthesized_cells [llength [$block getInsts]]
set cell_area 0.0
set flops 0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQN(x\d+)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    incr flops
    set twin [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$flavour]
    set scan_growth [expr {$scan_growth + ([$twin getWidth] - [$master getWidth]) * [$master getHeight] / 1e6}]
  }
}

# one BUFx4 for every 12 clock sinks, over two levels of the tree
set tree_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set tree_growth [expr {2.0 * ceil($flops / 12.0) * [$tree_buffer getWidth] * [$tree_buffer getHeight] / 1e6}]

set core_area [expr {$routed_cell_area / $utilization}]

# die edges on a 1.728 um by 2.16 um grid, so that every routing layer's tracks line up in mirrored copies
set die_height [expr {2.16 * ceil(($core_area / ($die_width - 2 * $margin) + 2 * $margin) / 2.16)}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M5 -clock M4-M5

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

set core [$block getCoreArea]
set core_width [expr {[$core dx] / 1000.0}]
set core_height [expr {[$core dy] / 1000.0}]
set report [open $::env(REPORTS)/floorplan.txt w]
puts $report [format "synthesized cells      %9d" $synthesized_cells]
puts $report [format "flops                  %9d" $flops]
puts $report [format "synthesized area       %9.1f um2" $cell_area]
puts $report [format "scan growth            %9.1f um2" $scan_growth]
puts $report [format "clock tree growth      %9.1f um2" $tree_growth]
puts $report [format "cells with growth      %9.1f um2" [expr {$cell_area + $scan_growth + $tree_growth}]]
puts $report [format "routed cells (frozen)  %9.1f um2" $routed_cell_area]
puts $report [format "core needed at %2.0f%%    %9.1f um2" [expr {100 * $utilization}] $core_area]
puts $report [format "die                    %9.3f x %.3f um" $die_width $die_height]
puts $report [format "core                   %9.3f x %.3f um = %.1f um2" $core_width $core_height [expr {$core_width * $core_height}]]
puts $report [format "utilization at outline %9.1f %%" [expr {100 * $routed_cell_area / ($core_width * $core_height)}]]
close $report

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
