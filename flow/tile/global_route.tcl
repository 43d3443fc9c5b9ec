source flow/tile/open_clocked.tcl

# M2 carries the cells' pins and the rails, so it keeps more room free than the layers above
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M5 0.2
global_route -congestion_report_file $::env(REPORTS)/congestion.rpt -verbose

estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_route -congestion_report_file $::env(REPORTS)/congestion_after_repair.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max > $::env(REPORTS)/groute_slack.txt
report_worst_slack -min >> $::env(REPORTS)/groute_slack.txt
report_tns >> $::env(REPORTS)/groute_slack.txt

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
