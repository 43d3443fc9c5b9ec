foreach lib $::env(SS_LIBS) {
  read_liberty $lib
}
read_liberty $::env(TILE_LIB)
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(TILE_LEF)
read_def $::env(IN_DEF)
read_sdc constraints/tsu_top.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# signal wires are estimated on M6 and M7, where the top's buses cross the tiles; the platform's figure is M2 and M3
set_wire_rc -signal -layers {M6 M7}
estimate_parasitics -placement

set reports $::env(REPORTS)
set summary [open $reports/placed_summary.txt w]
foreach {label side} {setup max hold min} {
  puts $summary [format "%-5s WNS %8.1f ps" $label [expr {1e12 * [sta::worst_slack_cmd $side]}]]
  puts $summary [format "%-5s TNS %8.1f ps" $label [expr {1e12 * [sta::total_negative_slack_cmd $side]}]]
}

# worst setup slack by kind of path
proc worst {label args} {
  global summary
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
  puts $summary [format "  %-28s %s" $label [expr {$slack eq "none" ? "no path" : [format "%8.1f ps" $slack]}]]
}
puts $summary "setup by kind"
worst "tile result to port" -through [get_pins {g_tile*/res_data[*]}] -to [get_cells {g_port*}]
worst "select to port" -from [get_cells {u_crossbar.*}]
worst "broadcast to tile" -through [get_pins {g_tile*/vtx_data[*]}]
worst "port to sconv pin" -to [get_ports {sconv*_data[*] sconv*_valid}]
worst "sconv ready" -from [get_ports {sconv*_ready}]
worst "input port" -from [get_ports {pa_valid pa_data[*]}]
worst "pa_ready" -to [get_ports pa_ready]
worst "tile status to reorder" -through [get_pins {g_tile*/res_valid g_tile*/res_seq[*] g_tile*/res_ports[*] g_tile*/tile_credit}]
worst "reorder" -from [get_cells {u_reorder.*}] -to [get_cells {u_reorder.*}]
worst "to tile controls" -through [get_pins {g_tile*/res_pop g_tile*/vtx_load g_tile*/cfg_quiesce}]

# cells by threshold flavour
set counts {LVT 0 RVT 0 SLVT 0 other 0}
foreach inst [[ord::get_db_block] getInsts] {
  switch -glob -- [[$inst getMaster] getName] {
    TAPCELL* continue
    tsu_tile continue
    *_ASAP7_75t_SL { dict incr counts SLVT }
    *_ASAP7_75t_L  { dict incr counts LVT }
    *_ASAP7_75t_R  { dict incr counts RVT }
    default        { dict incr counts other }
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
dict for {flavour count} $counts {
  puts $summary [format "%-5s %7d %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
close $summary

report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/placed_setup.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $reports/placed_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.txt
