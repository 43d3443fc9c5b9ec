source flow/top/open.tcl

lassign [hub_box] hub_west hub_south hub_east hub_north
set hub_x [expr {($hub_west + $hub_east) / 2}]
set hub_y [expr {($hub_south + $hub_north) / 2}]

# input port on the north edge over the hub, so that its wires cross the north row straight down to the input stage
set pa_ports [lmap port [get_ports {pa_valid pa_ready pa_data[*]}] {get_full_name $port}]
set_io_pin_constraint -pin_names $pa_ports -region [format "top:%.3f-%.3f" $hub_west $hub_east]

# scan-converter ports on the south edge in port order, centred under the hub as far as pitch allows; a port
# takes the span that its pins fill at two tracks apart on M5 and M7
set tech [ord::get_db_tech]
set per_micron [expr {1000.0 / (2 * [[$tech findLayer M5] getPitch]) + 1000.0 / (2 * [[$tech findLayer M7] getPitch])}]
set port_width [expr {ceil([llength [get_ports sconv0_*]] / $per_micron) + 2.0}]
set west_end [expr {$hub_x - 2 * $port_width}]

# each port's data pins in bit order from west to east, since the crossbar lies over the hub in slices by bit, then
# valid and ready; every second track of M5 and M7, taken in order along the edge
proc edge_tracks {layer from to} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks {}
  foreach x [$grid getGridX] {
    if {$x >= $from * 1000 && $x <= $to * 1000} {
      lappend tracks $x
    }
  }
  set spots {}
  foreach {x -} $tracks {
    lappend spots [list $x $layer]
  }
  return $spots
}
for {set port 0} {$port < 4} {incr port} {
  set from [expr {$west_end + $port * $port_width + 0.5}]
  set to [expr {$from + $port_width - 1.0}]
  set spots [lsort -integer -index 0 [concat [edge_tracks M5 $from $to] [edge_tracks M7 $from $to]]]
  set bits [lsort -integer [lmap pin [get_ports "sconv${port}_data*"] {lindex [regexp -inline {\[(\d+)\]} [get_full_name $pin]] 1}]]
  set names [lmap bit $bits {format "sconv%d_data\[%d\]" $port $bit}]
  lappend names sconv${port}_valid sconv${port}_ready
  if {[llength $spots] < [llength $names]} {
    error "port $port: [llength $names] pins for [llength $spots] places"
  }
  set step [expr {double([llength $spots]) / [llength $names]}]
  set index 0
  foreach name $names {
    lassign [lindex $spots [expr {int($index * $step)}]] x layer
    set size [expr {$layer eq "M5" ? {0.024 0.084} : {0.032 0.070}}]
    place_pin -pin_name $name -layer $layer -location [list [expr {$x / 1000.0}] [expr {[lindex $size 1] / 2}]] -pin_size $size -force_to_die_boundary
    incr index
  }
}

# clocks at the hub's height on the west edge, then reset, scan and ring
set_io_pin_constraint -pin_names {gclk rclk} -region [format "left:%.3f-%.3f" [expr {$hub_y - 3}] [expr {$hub_y + 3}]]
set west_ports [lmap port [get_ports {rst_n ring_rst_n scan_en scan_in[*] scan_out[*] ring_in_* ring_out_*}] {get_full_name $port}]
set_io_pin_constraint -pin_names $west_ports -region left:*

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
