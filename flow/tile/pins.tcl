source flow/tile/open.tcl

# result pins as M5 shapes spread over a band along the south edge, between the straps, so that the top reaches
# them from M6 above the tile instead of through the bus channel
set result_names [lmap port [get_ports {res_valid res_data[*] res_ports[*] res_seq[*]}] {get_full_name $port}]
set pitch_x 1.728
set pitch_y 8.64
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / 1000.0 + 0.6}]
set x1 [expr {[$core xMax] / 1000.0 - 0.6}]
set spots {}
for {set y [expr {[$core yMin] / 1000.0 + 2.7}]} {[llength $spots] < [llength $result_names]} {set y [expr {$y + $pitch_y}]} {
  for {set x $x0} {$x <= $x1 && [llength $spots] < [llength $result_names]} {set x [expr {$x + $pitch_x}]} {
    # straps stand at 2.172 um and every 5.4 um after, 0.312 um wide
    set phase [expr {fmod($x - 2.172 + 54.0, 5.4)}]
    if {$phase < 0.55 || $phase > 5.25} continue
    lappend spots [list [expr {0.048 * round($x / 0.048) + 0.012}] $y]
  }
}
foreach name $result_names spot $spots {
  place_pin -pin_name $name -layer M5 -location $spot -pin_size {0.024 0.288}
}

# vertex bus and handshakes on the south edge, on M3 and M5; clocks, reset, scan, ring and tile_id on the west edge
set bus_ports [get_ports {vtx_data[*] vtx_seq[*] vtx_load res_pop cfg_quiesce tile_credit}]
set west_ports [get_ports {gclk rclk rst_n ring_rst_n scan_en scan_in[*] scan_out[*] tile_id[*] ring_in_* ring_out_*}]
set_io_pin_constraint -pin_names [lmap port $bus_ports {get_full_name $port}] -region bottom:*
set_io_pin_constraint -pin_names [lmap port $west_ports {get_full_name $port}] -region left:*
place_pins -hor_layers M4 -ver_layers {M3 M5} -corner_avoidance 1.0 -min_distance 2 -min_distance_in_tracks

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
