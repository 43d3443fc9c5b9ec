source flow/top/open.tcl

# die from 60% utilization: the top's cells with their scan and tree growth and every tile's cells, over the
# core less the keep-out; a tile counts its cells as its own floorplan did (synthesized cells and growth)
set utilization 0.60
set keepout_size 40.0
set margin 1.08

set top_cells 0.0
set scan_growth 0.0
set flops 0
set tiles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend tiles $inst
    continue
  }
  set top_cells [expr {$top_cells + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[regexp {^DFFHQN(x\d+)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    incr flops
    set twin [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$flavour]
    set scan_growth [expr {$scan_growth + ([$twin getWidth] - [$master getWidth]) * [$master getHeight] / 1e6}]
  }
}
set tree_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set tree_growth [expr {2.0 * ceil($flops / 12.0) * [$tree_buffer getWidth] * [$tree_buffer getHeight] / 1e6}]
set tile_cells $::env(TILE_CELL_AREA)
set all_cells [expr {$top_cells + $scan_growth + $tree_growth + [llength $tiles] * $tile_cells}]
set core_area [expr {$all_cells / $utilization + $keepout_size * $keepout_size}]

# die of 1.25:1 around that core, on the tile's 1.728 um by 2.16 um grid
set die_height [expr {(4.5 * $margin + sqrt(20.25 * $margin ** 2 - 5.0 * (4 * $margin ** 2 - $core_area))) / 2.5}]
set die_height [expr {2.16 * ceil($die_height / 2.16)}]
set die_width [expr {1.728 * round(1.25 * $die_height / 1.728)}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# keep-out for the sensor and monitor: 35% of the width from the west edge, 40% of the height from the south edge
set keepout_x [expr {0.35 * $die_width}]
set keepout_y [expr {0.40 * $die_height}]
set keepout [list [expr {$keepout_x - $keepout_size / 2}] [expr {$keepout_y - $keepout_size / 2}] \
                  [expr {$keepout_x + $keepout_size / 2}] [expr {$keepout_y + $keepout_size / 2}]]

# tiles in columns either side of a hub band that holds the keep-out, rows in pairs whose bus edges face each other
# across a bus channel, and pairs back to back, since no pin lies on a tile's north edge
set tile_master [[ord::get_db] findMaster tsu_tile]
set tile_width [expr {[$tile_master getWidth] / 1000.0}]
set tile_height [expr {[$tile_master getHeight] / 1000.0}]
set clearance 5.0
set column_channel 3.456
set back_channel 0.0
set least_bus_channel 4.32
set band_west [expr {[lindex $keepout 0] - $clearance}]
set band_east [expr {[lindex $keepout 2] + $clearance}]
set west_columns [expr {int(($band_west - $margin + $column_channel) / ($tile_width + $column_channel))}]
set east_columns [expr {int(($die_width - $margin - $band_east + $column_channel) / ($tile_width + $column_channel))}]
set rows [expr {int(($die_height - 2 * $margin + $least_bus_channel) / ($tile_height + $least_bus_channel))}]
set needed [expr {int(ceil([llength $tiles] / double($west_columns + $east_columns)))}]
puts [format "floorplan: die %.3f x %.3f um, keep-out {%s}, %d west and %d east columns, %d rows" $die_width $die_height [lmap value $keepout {format %.3f $value}] $west_columns $east_columns $rows]
if {$needed > $rows} {
  error "floorplan: [llength $tiles] tiles of $tile_width x $tile_height um need $needed rows in [expr {$west_columns + $east_columns}] columns, and the die holds $rows"
}
set rows $needed

# bus channels take the spare height up to 12 um, and the rest is a strip of top area along the north edge
set bus_channels [expr {$rows / 2}]
set back_channels [expr {($rows - 1) / 2}]
set spare [expr {$die_height - 2 * $margin - $rows * $tile_height - $back_channels * $back_channel}]
set bus_channel [expr {$bus_channels ? min(12.0, 2.16 * floor($spare / $bus_channels / 2.16)) : 0.0}]
set north_strip [expr {$spare - $bus_channels * $bus_channel}]
if {$bus_channels && $bus_channel < $least_bus_channel} {
  error "floorplan: bus channels of [format %.2f $bus_channel] um leave the tiles' bus pins no room (at least $least_bus_channel)"
}

set row_y {}
set y $margin
for {set row 0} {$row < $rows} {incr row} {
  lappend row_y $y
  set y [expr {$y + $tile_height + ($row % 2 == 0 ? $bus_channel : $back_channel)}]
}
set column_x {}
for {set column $west_columns} {$column > 0} {incr column -1} {
  lappend column_x [expr {1.728 * floor(($band_west - $column * $tile_width - ($column - 1) * $column_channel) / 1.728)}]
}
for {set column 0} {$column < $east_columns} {incr column} {
  lappend column_x [expr {1.728 * ceil(($band_east + $column * ($tile_width + $column_channel)) / 1.728)}]
}

# ring order snakes through the columns from the south-west, so that neighbours on the ring are neighbours here
set ordered [lsort -command {apply {{a b} {
  regexp {g_tile\\?\[(\d+)\\?\]} [$a getName] -> first
  regexp {g_tile\\?\[(\d+)\\?\]} [$b getName] -> second
  expr {$first - $second}
}}} $tiles]
set index 0
foreach x $column_x {
  set column [lsearch $column_x $x]
  for {set step 0} {$step < $rows && $index < [llength $ordered]} {incr step} {
    set row [expr {$column % 2 ? $rows - 1 - $step : $step}]
    set orient [expr {$row % 2 ? "R0" : "MX"}]
    place_macro -macro_name [[lindex $ordered $index] getName] -location [list $x [lindex $row_y $row]] -orientation $orient -exact
    [lindex $ordered $index] setPlacementStatus FIRM
    incr index
  }
}

# clearance from the keep-out to the nearest tile, at least 5 um
set nearest 1e9
foreach tile $tiles {
  set box [$tile getBBox]
  set dx [expr {max(0.0, max([$box xMin] / 1000.0 - [lindex $keepout 2], [lindex $keepout 0] - [$box xMax] / 1000.0))}]
  set dy [expr {max(0.0, max([$box yMin] / 1000.0 - [lindex $keepout 3], [lindex $keepout 1] - [$box yMax] / 1000.0))}]
  set nearest [expr {min($nearest, hypot($dx, $dy))}]
}
puts [format "floorplan: nearest tile %.3f um from the keep-out" $nearest]
if {$nearest < 5.0} {
  error [format "floorplan: the nearest tile lies %.3f um from the keep-out, under 5 um" $nearest]
}

# keep-out: no cells, and no wires on M1 to M5
create_blockage -region $keepout
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set keepout_dbu [lmap value $keepout {expr {round($value * $dbu)}}]
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout_dbu
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= [lindex $keepout_dbu 0] || [$box xMin] >= [lindex $keepout_dbu 2]
      || [$box yMax] <= [lindex $keepout_dbu 1] || [$box yMin] >= [lindex $keepout_dbu 3]} {
    continue
  }
  set site [$row getSite]
  set pitch [$site getWidth]
  lassign [$row getOrigin] origin_x origin_y
  set name [$row getName]
  set orient [$row getOrient]
  set count [$row getSiteCount]
  set west_sites [expr {([lindex $keepout_dbu 0] - $origin_x) / $pitch}]
  set east_start [expr {$origin_x + (([lindex $keepout_dbu 2] - $origin_x + $pitch - 1) / $pitch) * $pitch}]
  set east_sites [expr {$count - ($east_start - $origin_x) / $pitch}]
  odb::dbRow_destroy $row
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $pitch
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_start $origin_y $orient HORIZONTAL $east_sites $pitch
  }
}

cut_rows -halo_width_x 1.08 -halo_width_y 0.54
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

set report [open $::env(REPORTS)/floorplan.txt w]
puts $report [format "top synthesized area     %9.1f um2 (%d flops)" $top_cells $flops]
puts $report [format "top scan growth          %9.1f um2" $scan_growth]
puts $report [format "top clock tree growth    %9.1f um2" $tree_growth]
puts $report [format "tile cells with growth   %9.1f um2 x %d" $tile_cells [llength $tiles]]
puts $report [format "all cells                %9.1f um2" $all_cells]
puts $report [format "core needed at %2.0f%%      %9.1f um2 with the keep-out" [expr {100 * $utilization}] $core_area]
puts $report [format "die                      %9.3f x %.3f um (%.4f:1)" $die_width $die_height [expr {$die_width / $die_height}]]
puts $report [format "keep-out                 {%s}" [lmap value $keepout {format %.3f $value}]]
puts $report [format "tile                     %9.3f x %.3f um" $tile_width $tile_height]
puts $report [format "columns                  %d west and %d east of the hub band, x {%s}" $west_columns $east_columns $column_x]
puts $report [format "rows                     %d, y {%s}" $rows $row_y]
puts $report [format "bus channel              %9.3f um, back channel %.3f um, column channel %.3f um" $bus_channel $back_channel $column_channel]
puts $report [format "north strip              %9.3f um" $north_strip]
puts $report [format "keep-out clearance       %9.3f um to the nearest tile" $nearest]
close $report

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
