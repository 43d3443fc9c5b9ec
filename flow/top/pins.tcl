source flow/top/open.tcl

lassign [hub_box] hub_west hub_south hub_east hub_north
set hub_x [expr {($hub_west + $hub_east) / 2}]
set hub_y [expr {($hub_south + $hub_north) / 2}]

# input port along the whole north edge, so that its wires cross the north row over every tile
set pa_ports [lmap port [get_ports {pa_valid pa_ready pa_data[*]}] {get_full_name $port}]
set_io_pin_constraint -pin_names $pa_ports -region top:*

# scan-converter ports on the south edge in port order, centred under the hub as far as pitch allows; a port
# takes the span that its pins fill at two tracks apart on M5 and M7
set tech [ord::get_db_tech]
set per_micron [expr {1000.0 / (2 * [[$tech findLayer M5] getPitch]) + 1000.0 / (2 * [[$tech findLayer M7] getPitch])}]
set port_width [expr {ceil([llength [get_ports sconv0_*]] / $per_micron) + 2.0}]
set west_end [expr {$hub_x - 2 * $port_width}]
for {set port 0} {$port < 4} {incr port} {
  set names [lmap pin [get_ports "sconv${port}_*"] {get_full_name $pin}]
  set from [expr {$west_end + $port * $port_width}]
  set_io_pin_constraint -pin_names $names -region [format "bottom:%.3f-%.3f" $from [expr {$from + $port_width}]]
}

# clocks at the hub's height on the west edge, then reset, scan and ring
set_io_pin_constraint -pin_names {gclk rclk} -region [format "left:%.3f-%.3f" [expr {$hub_y - 3}] [expr {$hub_y + 3}]]
set west_ports [lmap port [get_ports {rst_n ring_rst_n scan_en scan_in[*] scan_out[*] ring_in_* ring_out_*}] {get_full_name $port}]
set_io_pin_constraint -pin_names $west_ports -region left:*

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
