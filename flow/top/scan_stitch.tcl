source flow/top/open.tcl

proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set through [$driver getInst]
    set net [[$through findITerm [expr {[string match ICG* [[$through getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  return ""
}

# snake through strips of about 4 um from west to east and back, so that the chain ends near the west pins
proc snake_order {flops} {
  set ys [lmap inst $flops {lindex [$inst getLocation] 1}]
  set low [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  set strips [expr {2 * max(1, int(ceil(($high - $low) / 8000.0)))}]
  set strip_height [expr {($high - $low + 1.0) / $strips}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set strip [expr {int(($y - $low) / $strip_height)}]
    lappend keyed [list $strip [expr {$strip % 2 ? -$x : $x}] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

# scan flops by clock domain
set domains {gclk {} rclk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source $inst]
  if {![dict exists $domains $source]} {
    error "scan stitch: [$inst getName] is clocked from '$source', which is neither gclk nor rclk"
  }
  dict lappend domains $source $inst
}

# top segments: the gclk flops in one group of equal count for each gclk chain, from south to north, each ahead of
# the chain whose first load lies at that rank of height, and every rclk flop ahead of the last chain
set gclk_chains [expr {[llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]] - 1}]
set chain_loads {}
for {set chain 0} {$chain < $gclk_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set first [lindex [$net getITerms] 0]
  set y [expr {$first eq "" ? 0 : [lindex [[$first getInst] getLocation] 1]}]
  lappend chain_loads [list $chain $y]
}
set by_height [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} [dict get $domains gclk]]
set band [expr {int(ceil([llength $by_height] / double($gclk_chains)))}]
set chains [lrepeat [expr {$gclk_chains + 1}] {}]
set rank 0
foreach entry [lsort -integer -index 1 $chain_loads] {
  set chain [lindex $entry 0]
  lset chains $chain [snake_order [lrange $by_height [expr {$rank * $band}] [expr {($rank + 1) * $band - 1}]]]
  incr rank
}
lset chains $gclk_chains [snake_order [dict get $domains rclk]]

# a synchronizer's second stage follows its first stage, so that the first stage feeds only its own next flop
set second_stage {}
foreach inst [$block getInsts] {
  if {[regexp {^(.+)\.stage2\$} [$inst getName] -> prefix]} {
    dict set second_stage $prefix $inst
  }
}
set chains [lmap flops $chains {
  set ordered {}
  foreach inst $flops {
    if {[regexp {^(.+)\.stage2\$} [$inst getName]]} {
      continue
    }
    lappend ordered $inst
    if {[regexp {^(.+)\.stage1\$} [$inst getName] -> prefix] && [dict exists $second_stage $prefix]} {
      lappend ordered [dict get $second_stage $prefix]
    }
  }
  set ordered
}]
foreach flops $chains {
  set names [lmap inst $flops {$inst getName}]
  for {set position 0} {$position < [llength $names]} {incr position} {
    if {[regexp {^(.+)\.stage1\$} [lindex $names $position] -> prefix] && [dict exists $second_stage $prefix]
        && [lindex $flops $position+1] ne [dict get $second_stage $prefix]} {
      error "scan stitch: $prefix.stage1 is not followed by its second stage"
    }
  }
}

# stitch: the top's flops go behind the tiles' chains, between the net that drove scan_out and the port, so the
# tiles' scan inputs keep the ports that the RTL gives them
set link 0
set report [open $::env(REPORTS)/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]
  if {![llength $flops]} continue
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous [$scan_out getNet]
  set ahead [llength [lmap iterm [$previous getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}]]

  # the net keeps the port's name when the port leaves it, and a netlist would then join both under that name
  $previous rename scan_tiles_$chain
  $scan_out disconnect
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_link_[incr link]]
      [$inst findITerm QN] connect $previous
    }
  }
  $scan_out connect $previous
  puts $report "chain $chain: [llength $flops] top flops behind [expr {$ahead ? "a tile's scan output" : "scan_in"}], first [[lindex $flops 0] getName], last [[lindex $flops end] getName]"
}
close $report

# scan_en tree, built here since both modes hold the enable constant and repair leaves such nets alone, while
# sign-off checks their slews: each buffer takes at most 16 loads from one square, leaves of 10 um, trunks of
# 40 um and branches of 120 um
proc buffer_tree {root loads bin most master prefix} {
  set block [ord::get_db_block]
  set bins {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend bins "[expr {int($x / $bin)}] [expr {int($y / $bin)}]" $iterm
  }
  set inputs {}
  set count 0
  foreach {key members} $bins {
    set members [lsort -command {apply {{a b} {
      expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
    }}} $members]
    for {set first 0} {$first < [llength $members]} {incr first $most} {
      set group [lrange $members $first [expr {$first + $most - 1}]]
      set xs [lmap iterm $group {lindex [[$iterm getInst] getLocation] 0}]
      set ys [lmap iterm $group {lindex [[$iterm getInst] getLocation] 1}]
      set buffer [odb::dbInst_create $block $master ${prefix}_[incr count]]
      set net [odb::dbNet_create $block ${prefix}_net_$count]
      $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $buffer setPlacementStatus PLACED
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $root
      lappend inputs [$buffer findITerm A]
    }
  }
  return $inputs
}
set scan_enable [[$block findBTerm scan_en] getNet]
$scan_enable setDoNotTouch 0
set loads [lmap iterm [$scan_enable getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
set leaves [buffer_tree $scan_enable $loads 10000 16 [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] scan_en_leaf]
set trunks [buffer_tree $scan_enable $leaves 40000 16 [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] scan_en_trunk]
set branches [buffer_tree $scan_enable $trunks 120000 16 [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] scan_en_branch]

# the pin reaches the branches through a chain of buffers at its own height, one for each third of the die's
# width, each driving the next and the branches in its third, since one net to every branch spans the die and its
# slew reached 1.7 ns at global route
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set core [$block getCoreArea]
set third [expr {[$core dx] / 3}]
set previous $scan_enable
for {set part 0} {$part < 3} {incr part} {
  set spine [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] scan_en_spine_$part]
  set net [odb::dbNet_create $block scan_en_spine_net_$part]
  $spine setLocation [expr {[$core xMin] + int(($part + 0.5) * $third)}] [$pin_box yMin]
  $spine setPlacementStatus PLACED
  [$spine findITerm A] connect $previous
  [$spine findITerm Y] connect $net
  foreach input $branches {
    set x [lindex [[$input getInst] getLocation] 0]
    if {min(2, int(($x - [$core xMin]) / $third)) == $part} {
      $input disconnect
      $input connect $net
    }
  }
  set previous $net
}
global_connect

# the leaves and trunks stay as built; the spine and branch nets are left to repair, with the enable free
foreach inst [$block getInsts] {
  if {[regexp {^scan_en_(leaf|trunk)_} [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
