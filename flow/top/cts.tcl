define_corners slow fast
foreach lib $::env(SS_LIBS) {
  read_liberty -corner slow $lib
}
read_liberty -corner slow $::env(TILE_LIB)
foreach lib $::env(FF_LIBS) {
  read_liberty -corner fast $lib
}
read_liberty -corner fast $::env(TILE_LIB_FAST)
read_db $::env(IN_DB)
read_sdc constraints/tsu_top.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -signal -layers {M6 M7}
set_dont_use $::env(DONT_USE)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# one tree per clock over the hub and the nine tile clock pins; the tiles' views give their own insertion
# delay, so the tree reaches each tile pin that much ahead of the top's registers
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
  -max_slew 45 -max_skew 20
report_clock_skew > $::env(REPORTS)/cts_skew.txt

set ::clock_tree_built 1
read_sdc constraints/tsu_top.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement

# a scan enable load that the tree stage moved more than 20 um from its leaf goes to the nearest leaf: the tree
# stage moves clock gates, and in run top-13 one leaf's 16 gates spread over 100 um (581 ps of slew)
set leaves {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match scan_en_leaf_* [$inst getName]]} {
    lappend leaves [list $inst {*}[$inst getLocation]]
  }
}
set regrouped 0
foreach entry $leaves {
  lassign $entry leaf leaf_x leaf_y
  set net [[$leaf findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $leaf_x) + abs($y - $leaf_y) <= 20000} continue
    set nearest ""
    foreach other $leaves {
      lassign $other other_leaf other_x other_y
      set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 1]} {
        set nearest [list $other_leaf $distance]
      }
    }
    set target [[[lindex $nearest 0] findITerm Y] getNet]
    if {$target eq $net} continue
    $net setDoNotTouch 0
    $target setDoNotTouch 0
    $iterm disconnect
    $iterm connect $target
    $net setDoNotTouch 1
    $target setDoNotTouch 1
    incr regrouped
  }
}
puts "cts: $regrouped scan enable loads moved to a nearer leaf"

# each scan enable leaf goes back to the middle of its loads, which repair and legalization have moved since the
# stitch
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match scan_en_leaf_* [$inst getName]]} continue
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    set net [[$inst findITerm Y] getNet]
    set input [[$inst findITerm A] getNet]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $input setDoNotTouch 0
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    $input setDoNotTouch 1
    continue
  }
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max > $::env(REPORTS)/cts_slack.txt
report_worst_slack -min >> $::env(REPORTS)/cts_slack.txt
report_tns >> $::env(REPORTS)/cts_slack.txt

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
