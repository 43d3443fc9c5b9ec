# usage: gatesyn tools/synth.tcl; settings come from the environment that tools/flow.mk exports
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out/reports

set_thread_count $::env(THREADS)

# libraries, slow corner; the first threshold named gives the flops
foreach lib $::env(SS_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}

# hardened blocks by their views, last, since the first library gives the units
if {[info exists ::env(SYNTH_BLOCKS)]} {
  foreach {lef lib} $::env(SYNTH_BLOCKS) {
    read_lef $lef
    read_liberty $lib
  }
}

# cells
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN, which SDFH replaces in layout
set_dont_use $::env(DONT_USE)

# registers as written, never their complement, so that the RTL and equivalence checks pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(SYNTH_RTL)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# port budgets count from the mean clock arrival at the registers, so clocks arrive at zero here; without
# this the estimated tree latency would come off every output budget a second time
set_clock_latency 0 [all_clocks]

# a late derate 5% over the layout's, since placed wires in the fused unit's tree cost more than the estimate
set_timing_derate -late -cell_delay 1.10

synthesize -stages $out/stages

write_netlist $out/synth.v
report_results > $out/reports/synth_results.txt
report_estimate -path_count 4 > $out/reports/synth_estimate.txt
report_cell_usage > $out/reports/synth_cell_usage.txt
report_checks -path_count 20 > $out/reports/synth_checks.txt

# cell count by threshold flavour, from each cell's name suffix
set counts [dict create total 0 LVT 0 RVT 0 SLVT 0 other 0]
set areas [dict create total 0.0 LVT 0.0 RVT 0.0 SLVT 0.0 other 0.0]
set flops 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  switch -glob -- $master {
    *_ASAP7_75t_SL { set flavour SLVT }
    *_ASAP7_75t_L  { set flavour LVT }
    *_ASAP7_75t_R  { set flavour RVT }
    default        { set flavour other }
  }
  if {[string match DFF* $master]} {
    incr flops
  }
  set area [get_property $cell area]
  dict incr counts total
  dict incr counts $flavour
  dict set areas total [expr {[dict get $areas total] + $area}]
  dict set areas $flavour [expr {[dict get $areas $flavour] + $area}]
}
set report [open $out/synth_cells.txt w]
puts $report [format "%-6s %8s %7s %12s" flavour cells share area_um2]
foreach flavour {LVT RVT SLVT other total} {
  set count [dict get $counts $flavour]
  set share [expr {100.0 * $count / max(1, [dict get $counts total])}]
  puts $report [format "%-6s %8d %6.1f%% %12.2f" $flavour $count $share [dict get $areas $flavour]]
}
puts $report [format "%-6s %8d" flops $flops]
close $report
