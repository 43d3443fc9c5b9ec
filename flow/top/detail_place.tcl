source flow/top/open.tcl

estimate_parasitics -placement

# a buffer at every port, then slew, capacitance and fanout repair
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L
repair_design

# setup repair under ideal clocks
repair_timing -setup

detailed_placement

# legalization moves the repair's cells out of the crowded hub and channel, so setup is repaired once more
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
