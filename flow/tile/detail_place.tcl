source flow/tile/open.tcl

estimate_parasitics -placement

# a buffer at every port, then slew, capacitance and fanout repair; outputs drive the top's long wires over the
# other tiles, so they get the strongest buffer
buffer_ports -inputs -buffer_cell BUFx4_ASAP7_75t_L
buffer_ports -outputs -buffer_cell BUFx12f_ASAP7_75t_L
repair_design

# setup repair under ideal clocks; the fused unit's Booth and first tree stage start here short of the cycle
repair_timing -setup

detailed_placement
check_placement -verbose

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
