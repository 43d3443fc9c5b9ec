source flow/top/open_clocked.tcl

# the buses cross the tiles on M6 and M7; M2 carries the cells' pins and rails and keeps more room free
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2
# the east tiles' buses cross the channel beside the keep-out on more nets than it has tracks, so the route
# goes on with that overflow, which the congestion report and the run records measure
global_route -congestion_report_file $::env(REPORTS)/congestion.rpt -verbose -allow_congestion

# hold only: setup repaired on global-route wires, which detour around the crowded hub, buffers paths that are
# short enough once routed and crowds the hub further; setup is judged on the routed wires
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_route -congestion_report_file $::env(REPORTS)/congestion_after_repair.rpt -verbose -allow_congestion

estimate_parasitics -global_routing
report_worst_slack -max > $::env(REPORTS)/groute_slack.txt
report_worst_slack -min >> $::env(REPORTS)/groute_slack.txt
report_tns >> $::env(REPORTS)/groute_slack.txt

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
