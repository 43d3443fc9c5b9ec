source flow/top/open.tcl

# die frozen from 60% utilization: the routed cells of the top (run top-4, 8,602.97 um2) and of every tile, over the
# core less the keep-out; the synthesized cells with their scan and tree growth are reported beside them
set utilization 0.60
set routed_top_cells 8602.97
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
set all_cells [expr {$routed_top_cells + [llength $tiles] * $tile_cells}]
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
# the north row's five tiles fill the width with one grid step between them
set column_channel 1.728
set least_channel 4.32
set pitch [expr {$tile_width + $column_channel}]
set core_east [expr {$die_width - $margin}]

# the bus channel takes the spare height up to 12 um, since the broadcast copies and repeaters stand there; the
# north row stands against the core's north edge, so that no row lies between the input pins and the tiles, and
# the rest of the height is a strip under the south row
set spare [expr {$die_height - 2 * $margin - 2 * $tile_height}]
set bus_channel [expr {min(12.0, 2.16 * floor($spare / 2.16 + 1e-6))}]
set south_strip [expr {$spare - $bus_channel}]
if {$bus_channel < $least_channel - 1e-6} {
  error [format "floorplan: two rows of %.3f um tiles leave %.2f um for a bus channel of at least %.2f um" $tile_height $spare $least_channel]
}
set south_y [expr {$margin + $south_strip}]
set north_y [expr {$south_y + $tile_height + $bus_channel}]

# south row: tiles west of the hub from the core's west edge, and as many east of the clearance as fit, packed
# against the core's east edge, so that the hub between them takes the spare width
set west_limit [expr {[lindex $keepout 0] - $clearance}]
set west_x [expr {1.728 * ceil($margin / 1.728)}]
set west_count [expr {int(($west_limit - $west_x + $column_channel) / $pitch)}]
set east_limit [expr {[lindex $keepout 2] + $clearance}]
set east_count [expr {int(($core_east - $east_limit + $column_channel) / $pitch)}]
set east_x [expr {1.728 * floor(($core_east - $east_count * $pitch + $column_channel) / 1.728 + 1e-6)}]
set hub_west [expr {$west_count ? $west_x + $west_count * $pitch - $column_channel : $margin}]

# north row from the core's west edge; every tile faces the bus channel, and a tile over the keep-out brings its
# pins up to M6 and M7 in the strip between them, which is why that strip must be at least 8 um
set north_count [expr {int(($core_east - $margin + $column_channel) / $pitch)}]
set north_start $west_x
set least_strip 8.0
set strip [expr {$north_y - [lindex $keepout 3]}]
if {$strip < $least_strip} {
  error [format "floorplan: the north row's bus edge lies %.2f um above the keep-out, under %.1f um" $strip $least_strip]
}

# every site, south row then north row
set sites {}
for {set column 0} {$column < $west_count} {incr column} {
  lappend sites [list [expr {$west_x + $column * $pitch}] $south_y MX]
}
for {set column 0} {$column < $east_count} {incr column} {
  lappend sites [list [expr {$east_x + $column * $pitch}] $south_y MX]
}
for {set column 0} {$column < $north_count} {incr column} {
  lappend sites [list [expr {$north_start + $column * $pitch}] $north_y R0]
}
puts [format "floorplan: die %.3f x %.3f um, keep-out {%s}, %d + %d south and %d north sites for %d tiles" $die_width $die_height [lmap value $keepout {format %.3f $value}] $west_count $east_count $north_count [llength $tiles]]
if {[llength $sites] != [llength $tiles]} {
  error "floorplan: [llength $tiles] tiles of $tile_width x $tile_height um, and the die holds [llength $sites] sites"
}

# ring order snakes through the columns from west to east, a column's second tile on the side where the next
# column starts, so that ring neighbours are floorplan neighbours and each pair of ring neighbours shares a
# column or a row; the broadcast gives each such pair one copy
set sites [lsort -real -index 0 $sites]
set ordered_sites {}
set side $south_y
while {[llength $sites]} {
  set first [lindex $sites 0]
  set mates [lmap site $sites {expr {abs([lindex $site 0] - [lindex $first 0]) < $tile_width / 2 ? $site : [continue]}}]
  set mates [lsort -real -index 1 [expr {$side == $south_y ? "-increasing" : "-decreasing"}] $mates]
  foreach site $mates {
    lappend ordered_sites $site
    set sites [lsearch -all -inline -not -exact $sites $site]
    set side [lindex $site 1]
  }
}
set sites $ordered_sites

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
puts $report [format "top routed cells (frozen) %8.1f um2" $routed_top_cells]
puts $report [format "tile routed cells        %9.1f um2 x %d" $tile_cells [llength $tiles]]
puts $report [format "all cells                %9.1f um2" $all_cells]
puts $report [format "core needed at %2.0f%%      %9.1f um2 with the keep-out" [expr {100 * $utilization}] $core_area]
puts $report [format "die                      %9.3f x %.3f um (%.4f:1)" $die_width $die_height [expr {$die_width / $die_height}]]
puts $report [format "keep-out                 {%s}" [lmap value $keepout {format %.3f $value}]]
puts $report [format "tile                     %9.3f x %.3f um" $tile_width $tile_height]
puts $report [format "south row                y %.3f um, %d west and %d east of the hub, x from %.3f and %.3f um" $south_y $west_count $east_count $west_x $east_x]
puts $report [format "north row                y %.3f um, %d tiles, x from %.3f um, %.3f um above the keep-out" $north_y $north_count $north_start $strip]
puts $report [format "hub                      x %.3f to %.3f um, y %.3f to %.3f um" $hub_west $east_x $margin [expr {$south_y + $tile_height}]]
puts $report [format "bus channel              %9.3f um, column channel %.3f um" $bus_channel $column_channel]
puts $report [format "south strip              %9.3f um" $south_strip]
puts $report [format "keep-out clearance       %9.3f um to the nearest tile" $nearest]
puts $report "tiles                    [lmap tile $ordered {format {%s %s %s} [$tile getName] [lmap value [lrange [$tile getLocation] 0 1] {format %.3f [expr {$value / 1000.0}]}] [$tile getOrient]}]"
close $report

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
