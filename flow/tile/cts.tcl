define_corners slow fast
foreach lib $::env(SS_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FF_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(IN_DB)
read_sdc constraints/tsu_tile.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

# the platform's clock wire figure is far above M5's, where the tree is routed
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# trees of gclk and rclk in LVT buffers; skew bounded so that every port register sits near the mean arrival,
# and a slew aim at the slow corner that keeps the typical corner well under 60 ps
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
  -max_slew 45 -max_skew 20
report_clock_skew > $::env(REPORTS)/cts_skew.txt

# constraints again with the tree in place, so that the port budgets take the mean arrival
set ::clock_tree_built 1
read_sdc constraints/tsu_tile.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup first, then hold at the fast corner with a margin for the flat timing of the top
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max > $::env(REPORTS)/cts_slack.txt
report_worst_slack -min >> $::env(REPORTS)/cts_slack.txt
report_tns >> $::env(REPORTS)/cts_slack.txt

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
