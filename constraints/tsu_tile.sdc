set mode func
if {[info exists ::env(TSU_MODE)]} {
  set mode $::env(TSU_MODE)
}

# clocks
if {$mode eq "shift"} {
  set gclk_period 10000
  set rclk_period 10000
} else {
  set gclk_period 694
  set rclk_period 5000
}
create_clock -name gclk -period $gclk_period [get_ports gclk]
create_clock -name rclk -period $rclk_period [get_ports rclk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# scan enable, also the test enable of every clock gate
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
# views for the top are written without drivers, because the top's own wire and buffer drive these pins
if {![info exists ::env(TSU_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 2 [all_outputs]
# the result outputs drive the top's wires to a repeater or a crossbar slice, 4 to 68 fF and 41 fF at the 90th
# percentile in the routed top, so that their buffers are sized for that wire and the views time it
set_load 40 [get_ports {res_valid res_data[*] res_ports[*] res_seq[*]}]

source /opt/signoff/sdc.tcl
set gclk_outside [at_mean_arrival gclk]
set rclk_outside [at_mean_arrival rclk]

# vertex bus, result bus and handshakes on gclk
# the vertex bus comes from a broadcast register in the top, so the tile keeps 173 ps for its capture path
# every one of these inputs leaves a register in the top, whose clock-to-output is at least 27 ps at the fast
# corner, so 20 ps is the least that reaches the pin
set gclk_inputs [get_ports {vtx_data[*] vtx_seq[*] rst_n}]
set_input_delay {*}$gclk_outside -max 500 $gclk_inputs
set_input_delay {*}$gclk_outside -min 20 $gclk_inputs

# these three enable clock gates, whose clock pins sit about 130 ps ahead of the registers in the tree,
# so the top drives them with 120 ps less than the vertex bus
set gate_inputs [get_ports {vtx_load res_pop cfg_quiesce}]
set_input_delay {*}$gclk_outside -max 380 $gate_inputs
set_input_delay {*}$gclk_outside -min 20 $gate_inputs

# the result register feeds the crossbar and the port register in one cycle, so the tile keeps 174 ps, enough
# for its clock-to-output, an inverter, the port buffer and the result registers' place late in the tree
set gclk_outputs [get_ports {res_valid res_data[*] res_ports[*] res_seq[*] tile_credit}]
set_output_delay {*}$gclk_outside -max 520 $gclk_outputs
set_output_delay {*}$gclk_outside -min 0 $gclk_outputs

# register ring on rclk
# a ring node sends from a flop and receives into a flop, and the hop between tiles has half of the rclk cycle
# tile_id is tied at the top and only compared with ring addresses, so it rides with the ring inputs
set rclk_inputs [get_ports {ring_in_valid ring_in_write ring_in_addr[*] ring_in_data[*] ring_rst_n tile_id[*]}]
set_input_delay {*}$rclk_outside -max 2250 $rclk_inputs
set_input_delay {*}$rclk_outside -min 0 $rclk_inputs
set rclk_outputs [get_ports {ring_out_valid ring_out_write ring_out_addr[*] ring_out_data[*]}]
set_output_delay {*}$rclk_outside -max 2250 $rclk_outputs
set_output_delay {*}$rclk_outside -min 0 $rclk_outputs

# scan chains: 0 to 3 on gclk, 4 on rclk
# in func the chain pins only reach scan inputs that scan_en closes, so they get a loose share of the cycle
if {$mode eq "shift"} {
  set scan_budget 4000
} else {
  set scan_budget 200
}
foreach {clock outside chains} [list gclk $gclk_outside {0 1 2 3} rclk $rclk_outside {4}] {
  foreach chain $chains {
    set_input_delay {*}$outside -max $scan_budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $scan_budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
  }
}

# crossing from rclk to gclk
# the staging registers (rclk) reach the active registers (gclk) only in the cfg_quiesce cycle of a commit, while
# the handshake holds them still; one gclk period bounds the skew between their bits
set_max_delay -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks gclk] 694

# the same crossing has no hold relation, because the two clocks have no fixed phase
set_false_path -hold -from [get_clocks rclk] -to [get_clocks gclk]
