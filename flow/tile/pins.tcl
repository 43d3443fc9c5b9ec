source flow/tile/open.tcl

# buses toward the hub on the south edge, on M3 and M5; clocks, reset, scan, ring and tile_id on the west edge
set bus_ports [get_ports {vtx_data[*] vtx_seq[*] vtx_load res_pop cfg_quiesce tile_credit res_valid res_data[*] res_ports[*] res_seq[*]}]
set west_ports [get_ports {gclk rclk rst_n ring_rst_n scan_en scan_in[*] scan_out[*] tile_id[*] ring_in_* ring_out_*}]
set_io_pin_constraint -pin_names [lmap port $bus_ports {get_full_name $port}] -region bottom:*
set_io_pin_constraint -pin_names [lmap port $west_ports {get_full_name $port}] -region left:*
place_pins -hor_layers M4 -ver_layers {M3 M5} -corner_avoidance 1.0 -min_distance 2 -min_distance_in_tracks

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
