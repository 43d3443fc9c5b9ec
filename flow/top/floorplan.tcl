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

# tiles in two rows whose bus edges face each other across a bus channel; the north row spans the whole width,
# and the south row leaves the hub around the keep-out, which holds all of the top's own logic
set tile_master [[ord::get_db] findMaster tsu_tile]
set tile_width [expr {[$tile_master getWidth] / 1000.0}]
set tile_height [expr {[$tile_master getHeight] / 1000.0}]
set clearance 5.0
set column_channel 3.456
set least_channel 4.32
set pitch [expr {$tile_width + $column_channel}]
set core_east [expr {$die_width - $margin}]

# the bus channel takes the spare height up to 12 um, since the buses' repeaters stand there, and leaves the
# least strip along the north edge, where tiles mirrored away from the keep-out bring their bus pins
set spare [expr {$die_height - 2 * $margin - 2 * $tile_height}]
set above_keepout [expr {[lindex $keepout 3] + $clearance - $margin - $tile_height}]
set bus_channel [expr {min(12.0, 2.16 * floor(($spare - $least_channel) / 2.16 + 1e-6))}]
set north_strip [expr {$spare - $bus_channel}]
if {$bus_channel < max($least_channel, $above_keepout) - 1e-6 || $north_strip < $least_channel - 1e-6} {
  error [format "floorplan: two rows of %.3f um tiles leave %.2f um for a bus channel of %.2f um and a north strip of at least %.2f um" $tile_height $spare $bus_channel $least_channel]
}
set south_y $margin
set north_y [expr {$margin + $tile_height + $bus_channel}]

# south row: tiles west of the hub from the core's west edge, tiles east of it from the clearance
set west_limit [expr {[lindex $keepout 0] - $clearance}]
set west_x [expr {1.728 * ceil($margin / 1.728)}]
set west_count [expr {int(($west_limit - $west_x + $column_channel) / $pitch)}]
set east_x [expr {1.728 * ceil(([lindex $keepout 2] + $clearance) / 1.728)}]
set east_count [expr {int(($core_east - $east_x + $column_channel) / $pitch)}]

# north row: the westmost start that leaves the fewest tiles over the keep-out, since those are mirrored away
# from it and bring their buses round by the north strip
set north_count [expr {int(($core_east - $margin + $column_channel) / $pitch)}]
set north_length [expr {$north_count * $pitch - $column_channel}]
set north_start ""
set fewest 1e9
for {set start $west_x} {$start + $north_length <= $core_east + 1e-6} {set start [expr {$start + 1.728}]} {
  set over 0
  for {set column 0} {$column < $north_count} {incr column} {
    set x [expr {$start + $column * $pitch}]
    if {$x < [lindex $keepout 2] && $x + $tile_width > [lindex $keepout 0]} {
      incr over
    }
  }
  if {$over < $fewest} {
    set fewest $over
    set north_start $start
  }
}

# sites in ring order: the south row west of the hub outward, the north row from west to east, then the south row
# east of the hub back toward it, so that ring neighbours are floorplan neighbours
set sites {}
for {set column [expr {$west_count - 1}]} {$column >= 0} {incr column -1} {
  lappend sites [list [expr {$west_x + $column * $pitch}] $south_y MX]
}
for {set column 0} {$column < $north_count} {incr column} {
  set x [expr {$north_start + $column * $pitch}]
  set over [expr {$x < [lindex $keepout 2] && $x + $tile_width > [lindex $keepout 0]}]
  lappend sites [list $x $north_y [expr {$over ? "MX" : "R0"}]]
}
for {set column [expr {$east_count - 1}]} {$column >= 0} {incr column -1} {
  lappend sites [list [expr {$east_x + $column * $pitch}] $south_y MX]
}
puts [format "floorplan: die %.3f x %.3f um, keep-out {%s}, %d + %d south and %d north sites for %d tiles" $die_width $die_height [lmap value $keepout {format %.3f $value}] $west_count $east_count $north_count [llength $tiles]]
if {[llength $sites] < [llength $tiles]} {
  error "floorplan: [llength $tiles] tiles of $tile_width x $tile_height um, and the die holds [llength $sites] sites"
}

# spare sites are the ones farthest from the hub, dropped from the ring's ends
set hub_west [expr {$west_count ? $west_x + $west_count * $pitch - $column_channel : $margin}]
set hub_x [expr {($hub_west + $east_x) / 2}]
while {[llength $sites] > [llength $tiles]} {
  set first [expr {abs([lindex $sites 0 0] - $hub_x)}]
  set last [expr {abs([lindex $sites end 0] - $hub_x)}]
  set sites [expr {$first > $last ? [lrange $sites 1 end] : [lrange $sites 0 end-1]}]
}

set ordered [lsort -command {apply {{a b} {
  regexp {g_tile\\?\[(\d+)\\?\]} [$a getName] -> first
  regexp {g_tile\\?\[(\d+)\\?\]} [$b getName] -> second
  expr {$first - $second}
}}} $tiles]
foreach tile $ordered site $sites {
  lassign $site x y orient

  # a tile's west pins lie on the top's M4 tracks only when its edge sits on the 48 nm grid, half a pitch off
  # when it is mirrored in x, which turns its pin offsets over
  set y [expr {$orient eq "MX" ? 0.048 * floor(($y - 0.024) / 0.048 + 1e-6) + 0.024 : 0.048 * floor($y / 0.048 + 1e-6)}]
  place_macro -macro_name [$tile getName] -location [list $x $y] -orientation $orient -exact
  $tile setPlacementStatus FIRM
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
puts $report [format "south row                y %.3f um, %d west and %d east of the hub, x from %.3f and %.3f um" $south_y $west_count $east_count $west_x $east_x]
puts $report [format "north row                y %.3f um, %d tiles, x from %.3f um, %d over the keep-out" $north_y $north_count $north_start $fewest]
puts $report [format "hub                      x %.3f to %.3f um, y %.3f to %.3f um" $hub_west $east_x $south_y [expr {$south_y + $tile_height}]]
puts $report [format "bus channel              %9.3f um, column channel %.3f um" $bus_channel $column_channel]
puts $report [format "north strip              %9.3f um" $north_strip]
puts $report [format "keep-out clearance       %9.3f um to the nearest tile" $nearest]
puts $report "tiles                    [lmap tile $ordered {format {%s %s %s} [$tile getName] [lmap value [lrange [$tile getLocation] 0 1] {format %.3f [expr {$value / 1000.0}]}] [$tile getOrient]}]"
close $report

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
