source flow/top/open.tcl

# the hub band, between the columns either side of the keep-out
set die [$block getDieArea]
set die_width [expr {[$die dx] / 1000.0}]
set die_height [expr {[$die dy] / 1000.0}]
set hub_x [expr {0.35 * $die_width}]
set hub_y [expr {0.40 * $die_height}]

# input port on the north edge over the hub
set pa_ports [lmap port [get_ports {pa_valid pa_ready pa_data[*]}] {get_full_name $port}]
set_io_pin_constraint -pin_names $pa_ports -region [format "top:%.3f-%.3f" [expr {$hub_x - 40}] [expr {$hub_x + 40}]]

# scan-converter ports on the south edge in port order, centred under the hub as far as pitch allows
set port_width 45.0
set west_end [expr {max(5.0, $hub_x - 2 * $port_width)}]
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
