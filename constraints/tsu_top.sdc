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
# the top's views are written without drivers, since each driver's delay would join every arc of the view
if {![info exists ::env(TSU_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 2 [all_outputs]
set_load 4 [get_ports {sconv*_valid sconv*_data[*]}]

source /opt/signoff/sdc.tcl
set gclk_outside [at_mean_arrival gclk]
set rclk_outside [at_mean_arrival rclk]

# primitive assembly, north
set pa_inputs [get_ports {pa_valid pa_data[*]}]
set_input_delay {*}$gclk_outside -max 280 $pa_inputs
set_input_delay {*}$gclk_outside -min 0 $pa_inputs
set_output_delay {*}$gclk_outside -max 280 [get_ports pa_ready]
set_output_delay {*}$gclk_outside -min 0 [get_ports pa_ready]

# scan converters, south
# sconvK_ready loads the port's output and skid registers in the same cycle, through one gate level and a buffer tree
set sconv_inputs [get_ports {sconv*_ready}]
set_input_delay {*}$gclk_outside -max 345 $sconv_inputs
set_input_delay {*}$gclk_outside -min 0 $sconv_inputs
set sconv_outputs [get_ports {sconv*_valid sconv*_data[*]}]
set_output_delay {*}$gclk_outside -max 345 $sconv_outputs
set_output_delay {*}$gclk_outside -min 0 $sconv_outputs

# reset, retimed by two flops behind the west pin
set_input_delay {*}$gclk_outside -max 280 [get_ports rst_n]
set_input_delay {*}$gclk_outside -min 0 [get_ports rst_n]

# register ring on rclk
set ring_inputs [get_ports {ring_in_valid ring_in_write ring_in_addr[*] ring_in_data[*] ring_rst_n}]
set_input_delay {*}$rclk_outside -max 2250 $ring_inputs
set_input_delay {*}$rclk_outside -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_write ring_out_addr[*] ring_out_data[*]}]
set_output_delay {*}$rclk_outside -max 2250 $ring_outputs
set_output_delay {*}$rclk_outside -min 0 $ring_outputs

# scan chains: one on gclk for each tile, and the last on rclk
# in func the chain pins only reach scan inputs that scan_en closes, so they get a small share of the cycle: at
# 200 ps the wire from the west pins to the east tile's chain input was the worst end of the placement, and
# repair gave up on the other ends behind it
if {$mode eq "shift"} {
  set scan_budget 4000
} else {
  set scan_budget 50
}
set chains [llength [get_ports {scan_in[*]}]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set outside [expr {$chain < $chains - 1 ? $gclk_outside : $rclk_outside}]
  set_input_delay {*}$outside -max $scan_budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $scan_budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# crossings between rclk and gclk
# the commit request and acknowledge pass two-flop synchronizers, and the staging registers (rclk) reach the
# active registers (gclk) only while the commit handshake holds them still; one gclk period bounds the skew
# between bits so that every bit has settled before the synchronized request can act on it
set_max_delay -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks gclk] 694
set_max_delay -ignore_clock_latency -from [get_clocks gclk] -to [get_clocks rclk] 694

# the same crossings have no hold relation, because the two clocks have no fixed phase
set_false_path -hold -from [get_clocks rclk] -to [get_clocks gclk]
set_false_path -hold -from [get_clocks gclk] -to [get_clocks rclk]
