set corner $::env(FLAT_CORNER)
set side [dict get {SS max FF min} $corner]
set check [dict get {max setup min hold} $side]
set out $::env(FLAT_OUT)

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design tsu_top

# parasitics of each level, the tile's once for every instance; the top's come first, since a tile read
# before them loses its drivers on the nets that cross the tile boundary
set tiles [get_cells -filter "ref_name == tsu_tile" *]
proc read_parasitics {} {
  global tiles
  read_spef $::env(TOP_SPEF)
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
  }
}
read_parasitics

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# the port loads that the constraints set after the parasitics count only once these are read again
read_parasitics

set summary [open $out/flat_$corner.txt w]
set paths $out/flat_${corner}_paths.txt

# slack at this corner
proc picoseconds {seconds} {
  expr {1e12 * $seconds}
}
foreach {label way} {setup max hold min} {
  puts $summary [format "%-5s WNS %8.1f ps  TNS %10.1f ps" $label [picoseconds [sta::worst_slack_cmd $way]] \
    [picoseconds [sta::total_negative_slack_cmd $way]]]
}
report_checks -path_delay $side -group_path_count 10 -sort_by_slack -digits 1 > $paths

# worst paths across the tile boundary
proc boundary {label through} {
  global side summary paths
  set ends [find_timing_paths -path_delay $side -through $through -sort_by_slack]
  if {![llength $ends]} {
    puts $summary "$label: no path"
    return
  }
  set end [lindex $ends 0]
  puts $summary [format "%-10s %8.1f ps  %s -> %s" $label [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  report_checks -path_delay $side -through $through -digits 1 >> $paths
}
boundary "vertex bus" [get_pins {g_tile*/vtx_*}]
boundary "result bus" [get_pins {g_tile*/res_*}]

# clock arrival at the gclk registers of the tiles and of the top
set arrivals {tile {} top {}}
foreach pin [all_registers -clock gclk -edge_triggered -clock_pins] {
  set level [expr {[regexp {^g_tile\[\d+\]\.u_tile/} [get_full_name $pin]] ? "tile" : "top"}]
  dict lappend arrivals $level [get_property $pin arrival_${side}_rise]
}
dict for {level values} $arrivals {
  if {![llength $values]} {
    puts $summary "gclk arrival at $level registers: none found"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $summary [format "gclk arrival at %-4s registers (%6d): %6.1f to %6.1f ps, mean %6.1f ps, spread %5.1f ps" \
    $level [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
set everyone [concat {*}[dict values $arrivals]]
puts $summary [format "gclk arrival spread over both levels: %5.1f ps" \
  [expr {[tcl::mathfunc::max {*}$everyone] - [tcl::mathfunc::min {*}$everyone]}]]
report_clock_skew -$check -digits 1 >> $paths

# a driver without parasitics is timed as if its net had no wire, and one with only some of its loads is mistimed
with_output_to_variable annotation { report_parasitic_annotation }
set unannotated "unread"
set partial "unread"
regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> unannotated partial
puts $summary "drivers without parasitics: $unannotated, with some loads missing: $partial"
report_parasitic_annotation -report_unannotated >> $paths

# the top's routing may still carry the router's markers, whose nets are timed as routed
set markers "unknown"
if {[file readable $::env(ROUTE_REPORT)]} {
  set stream [open $::env(ROUTE_REPORT)]
  set markers [regexp -all -line {^violation type} [read $stream]]
  close $stream
}
puts $summary "router markers left in the top: $markers"

if {$corner eq "SS"} {
  source scripts/crossbar.tcl
}

set wns [picoseconds [sta::worst_slack_cmd $side]]
set passed [expr {$wns >= 0 && $partial eq "0"}]
puts $summary [format "%s flat_timing %s %s WNS %+.1f ps, %s drivers with some loads missing" \
  [expr {$passed ? "PASS" : "FAIL"}] $corner $check $wns $partial]
close $summary
