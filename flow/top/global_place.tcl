source flow/top/open.tcl

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [hub_box] hub_west hub_south hub_east hub_north
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    set keepout [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  }
}

# the bus channel east of the hub, between the south row and the north row
set core [$block getCoreArea]
set channel_north [expr {[$core yMax] / double($dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] / double($dbu) > $hub_north} {
    set channel_north [expr {min($channel_north, [[$inst getBBox] yMin] / double($dbu))}]
  }
}

# placement groups: registers and clock gates by name, then the logic around them
proc sequential {inst} {
  regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$inst getMaster] getName]
}

# the logic between a group's registers and other registers, blocks or pins, on both sides
proc near_logic {members} {
  set found {}
  set front $members
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [set net [$iterm getNet]] ne "NULL"} {
          set driver [$net getFirstOutput]
          set neighbours [expr {$driver eq "NULL" ? {} : [list [$driver getInst]]}]
        } elseif {[$iterm isOutputSignal] && [set net [$iterm getNet]] ne "NULL"} {
          set neighbours [lmap load [$net getITerms] {if {[$load isInputSignal]} {$load getInst} else continue}]
        } else {
          continue
        }
        foreach neighbour $neighbours {
          if {[[$neighbour getMaster] isBlock] || [sequential $neighbour] || [dict exists $found $neighbour]} continue
          dict set found $neighbour 1
          lappend next $neighbour
        }
      }
    }
    set front $next
  }
  dict keys $found
}

# names lose their escapes here, so that groups are listed by plain prefixes
set prefixes {}
dict set prefixes core {u_reorder. u_input_stage. u_distributor. u_broadcast.u_first. u_broadcast.load_first u_broadcast.vtx_load}
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> tile]} {
    dict set tiles $tile $inst
    dict set prefixes copy[expr {$tile / 2}] [list "u_broadcast.g_copy\[[expr {$tile / 2}]\]."]
  }
}

# the crossbar by result bit: each port register bit with the gates of its fan-in cone, back to the tiles and the
# select registers, so that a tile's result wire ends in one slice, where the four ports' gates of that bit lie
set bits_of {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^g_port\[\d\]\.u_port_stage\..*slice_q\[(\d+)\]} $name -> bit]} {
    dict lappend bits_of $inst $bit

    # an output register's inverter and buffers to its pin stay with it, since a region keeps other cells out and
    # pushed them beside the slices, into the strip under the east tiles, whose wires doubled back to the pins
    if {[string match *u_output.* $name]} {
      set front [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
      while {[llength $front]} {
        set next {}
        foreach net $front {
          foreach load [$net getITerms] {
            set gate [$load getInst]
            if {![$load isInputSignal] || [[$gate getMaster] isBlock] || [sequential $gate] || [dict exists $bits_of $gate]} continue
            dict lappend bits_of $gate $bit
            lappend next {*}[lmap iterm [$gate getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
          }
        }
        set front $next
      }
    }

    set front [list [$inst findITerm D]]
    set seen {}
    while {[llength $front]} {
      set next {}
      foreach iterm $front {
        set net [$iterm getNet]
        if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} continue
        set gate [$driver getInst]
        if {[[$gate getMaster] isBlock] || [sequential $gate] || [dict exists $seen $gate]} continue
        dict set seen $gate 1
        dict lappend bits_of $gate $bit
        foreach input [$gate getITerms] {
          if {[$input isInputSignal]} {
            lappend next $input
          }
        }
      }
      set front $next
    }
  } elseif {[regexp {^g_port\[\d\]\.u_port_stage\..*u_clock_gate} $name]} {
    # a port register's clock gate goes with the bits that it clocks
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[regexp {slice_q\[(\d+)\]} [[$load getInst] getName] -> bit]} {
        dict lappend bits_of $inst $bit
      }
    }
  } elseif {[regexp {^u_crossbar\.g_port.*g_slice\[(\d+)\]\.(select_q|u_clock_gate)} $name -> slice]} {
    # select registers serve 64 bits
    dict lappend bits_of $inst [expr {min(407, 64 * $slice + 32)}]
  }
}
# a cell that serves several bits goes with the middle one; slices of 16 bits
set slice_bits 16
set slice_count [expr {(408 + $slice_bits - 1) / $slice_bits}]
set members {}
dict for {inst bits} $bits_of {
  set bits [lsort -integer $bits]
  dict lappend members slice[expr {[lindex $bits [expr {[llength $bits] / 2}]] / $slice_bits}] $inst
}

set taken {}
dict for {group insts} $members {
  foreach inst $insts {
    dict set taken $inst 1
  }
}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $taken $inst]} continue
  dict for {group starts} $prefixes {
    foreach start $starts {
      if {[string first $start $name] == 0} {
        dict lappend members $group $inst
        dict set taken $inst 1
      }
    }
  }
}

# logic next to several groups goes with the core, which lies between them
set owner {}
dict for {group insts} $members {
  if {[string match slice* $group]} continue
  foreach inst [near_logic $insts] {
    if {![dict exists $taken $inst]} {
      dict lappend owner $inst $group
    }
  }
}
dict for {inst groups} $owner {
  set groups [lsort -unique $groups]
  dict lappend members [expr {[llength $groups] == 1 ? [lindex $groups 0] : "core"}] $inst
}

# regions: the slices side by side in bit order over the hub's south part between the repeater banks, the core
# above them and beside the keep-out, and the bus channel for the broadcast copies, each along its two tiles' bus
# edges
proc group_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  expr {$area / double([[ord::get_db_tech] getDbUnitsPerMicron]) ** 2}
}
set slice_area 0.0
for {set slice 0} {$slice < $slice_count} {incr slice} {
  set slice_area [expr {$slice_area + [group_area [dict get $members slice$slice]]}]
}
set slice_density 0.45
set bank_width 8.64
set slices_west [expr {$hub_west + $bank_width}]
set slices_east [expr {$hub_east - $bank_width}]
set slice_width [expr {($slices_east - $slices_west) / $slice_count}]
set slice_north [expr {2.16 * round(min([lindex $keepout 1] - 12.0, $hub_south + $slice_area / $slice_density / ($slices_east - $slices_west)) / 2.16)}]
set boxes {}
for {set slice 0} {$slice < $slice_count} {incr slice} {
  set west [expr {$slices_west + $slice * $slice_width}]
  dict set boxes slice$slice [list [list $west $hub_south [expr {$west + $slice_width}] $slice_north]]
}

# a tile's result output drives its wire to the slice unbuffered, so that no repair buffer draws the wire down into
# the channel; a wire longer than the reach gets one repeater halfway along its path, fixed there, since placement
# gains nothing by moving a buffer along a two-pin wire and lets it drift to one end; its bank lies along the hub's
# west or east edge for the tiles beside the hub, and between the keep-out and the slices for those over it; the
# reach is 120 um, since direct wires from 100 um up broke the 320 ps slew limit at their eight crossbar gates
dict set boxes core [list [list $slices_west $slice_north $slices_east [lindex $keepout 1]] \
  [list $slices_west [lindex $keepout 1] [lindex $keepout 0] $hub_north]]
set banks [dict create \
  west [list $hub_west $hub_south $slices_west $hub_north] \
  east [list $slices_east $hub_south $hub_east $hub_north] \
  north [list $slices_west $slice_north $slices_east [expr {[lindex $keepout 1] - 0.5}]] \
  channel_west [list [expr {[$core xMin] / double($dbu)}] $hub_north $hub_west $channel_north] \
  channel_east [list $hub_east $hub_north [expr {[$core xMax] / double($dbu)}] $channel_north]]

# free places in the banks' rows, less the fixed cells already there
set taken_spans {}
set rows [$block getRows]
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
proc free_spot {bank x y width} {
  upvar rows rows taken_spans taken_spans dbu dbu
  lassign [lmap value $bank {expr {round($value * $dbu)}}] x0 y0 x1 y1
  set candidates {}
  foreach row $rows {
    set box [$row getBBox]
    if {[$box yMin] < $y0 || [$box yMax] > $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
    lappend candidates [list [expr {abs([$box yMin] - $y * $dbu)}] $row]
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    set row [lindex $candidate 1]
    set box [$row getBBox]
    set row_y [$box yMin]
    set site [[$row getSite] getWidth]
    set low [expr {max($x0, [$box xMin])}]
    set high [expr {min($x1, [$box xMax])}]
    set spans [expr {[dict exists $taken_spans $row_y] ? [dict get $taken_spans $row_y] : {}}]
    set target [expr {[$box xMin] + $site * round(($x * $dbu - $width / 2 - [$box xMin]) / double($site))}]
    for {set step 0} {$step < 400} {incr step} {
      foreach sign {1 -1} {
        set left [expr {$target + $sign * $step * $site}]
        set right [expr {$left + $width}]
        if {$left < $low || $right > $high} continue
        set clear 1
        foreach span $spans {
          if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
            set clear 0
            break
          }
        }
        if {$clear} {
          dict lappend taken_spans $row_y [list $left $right]
          return [list $left $row_y [$row getOrient]]
        }
      }
    }
  }
  error "global place: no room for a repeater near $x $y"
}

set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
proc repeat {net left bottom orient} {
  upvar block block repeater_master repeater_master repeated repeated repeated_by repeated_by side side
  set repeated_net [odb::dbNet_create $block "result_repeated_$repeated"]
  set repeater [odb::dbInst_create $block $repeater_master "result_repeater_$repeated"]
  $net setDoNotTouch 0
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $repeated_net
    }
  }
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $repeated_net
  $repeater setOrient $orient
  $repeater setLocation $left $bottom
  $repeater setPlacementStatus FIRM
  $net setDoNotTouch 1
  $repeated_net setDoNotTouch 1
  dict incr repeated_by $side
  incr repeated
  return $repeated_net
}
set reach 120.0
set slice_y [expr {($hub_south + $slice_north) / 2}]
set direct 0
set repeated 0
dict for {tile inst} $tiles {
  set tile_box [$inst getBBox]
  set tile_x [expr {([$tile_box xMin] + [$tile_box xMax]) / 2.0 / $dbu}]
  set side [expr {$tile_x > $hub_east ? "east" : ($tile_x < $hub_west ? "west" : "north")}]
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || ![string match res_* $name] || $net eq "NULL"} continue
    set bit [expr {[regexp {res_data\[(\d+)\]} $name -> index] ? $index : 204}]
    lassign [$iterm getAvgXY] - x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set slice_x [expr {$slices_west + ($bit + 0.5) * ($slices_east - $slices_west) / 408.0}]
    set across [expr {abs($x - $slice_x)}]
    set down [expr {abs($y - $slice_y)}]
    if {$across + $down <= $reach} {
      $net setDoNotTouch 1
      incr direct
      continue
    }

    # a north-row tile beside the hub first runs down to the bus channel and then along it into the hub, and a wire
    # from the far part of such a tile gets a first repeater where it meets the channel
    if {$side ne "north" && $y > $channel_north} {
      set bank_x [expr {$side eq "east" ? ($slices_east + $hub_east) / 2 : ($hub_west + $slices_west) / 2}]
      set channel_y [expr {($hub_north + $channel_north) / 2}]
      if {($y - $channel_y) + abs($x - $bank_x) > $reach} {
        lassign [dict get $banks channel_$side] x0 y0 x1 y1
        set spot_x [expr {min(max($x, $x0), $x1)}]
        lassign [free_spot [dict get $banks channel_$side] $spot_x $channel_y [$repeater_master getWidth]] left bottom orient
        set net [repeat $net $left $bottom $orient]
        set x [expr {($left + [$repeater_master getWidth] / 2) / double($dbu)}]
        set y [expr {$bottom / double($dbu)}]
        set across [expr {abs($x - $slice_x)}]
        set down [expr {abs($y - $slice_y)}]
        if {$across + $down <= $reach} continue
      }
    }

    # halfway: a side tile's wire runs across into the hub and then down, a north tile's wire down and then across
    set half [expr {($across + $down) / 2}]
    lassign [dict get $banks $side] x0 y0 x1 y1
    if {$side eq "north"} {
      set spot_x [expr {$half <= $down ? $x : $x + ($slice_x - $x) * ($half - $down) / $across}]
      set spot_y [expr {$half <= $down ? $y - $half : $slice_y}]
    } else {
      set spot_x [expr {($x0 + $x1) / 2}]
      set spot_y [expr {$y - ($y - $slice_y) * max(0.0, $half - abs($x - $spot_x)) / max($down, 1.0)}]
    }
    set spot_x [expr {min(max($spot_x, $x0), $x1)}]
    set spot_y [expr {min(max($spot_y, $y0), $y1)}]
    lassign [free_spot [dict get $banks $side] $spot_x $spot_y [$repeater_master getWidth]] left bottom orient
    repeat $net $left $bottom $orient
  }
}
global_connect
puts "global place: $direct result wires direct, $repeated repeaters ($repeated_by)"

# each broadcast copy in the bus channel along its two tiles' bus edges, above the keep-out where it reaches
dict for {tile inst} $tiles {
  set box [$inst getBBox]
  set west [expr {[$box xMin] / double($dbu)}]
  set east [expr {[$box xMax] / double($dbu)}]
  set copy copy[expr {$tile / 2}]
  if {[dict exists $boxes $copy]} {
    lassign [lindex [dict get $boxes $copy] 0] other_west south other_east
    set west [expr {min($west, $other_west)}]
    set east [expr {max($east, $other_east)}]
  }
  set south [expr {$east > [lindex $keepout 0] && $west < [lindex $keepout 2] ? max($hub_north, [lindex $keepout 3]) : $hub_north}]
  dict set boxes $copy [list [list $west $south $east $channel_north]]
}

set report [open $::env(REPORTS)/regions.txt w]
dict for {group boxes_of_group} $boxes {
  set region [odb::dbRegion_create $block $group]
  $region setRegionType INCLUSIVE
  set room 0.0
  foreach box $boxes_of_group {
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
    lassign $box x0 y0 x1 y1
    set room [expr {$room + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set cells [odb::dbGroup_create $region $group]
  foreach inst [dict get $members $group] {
    $cells addInst $inst
  }
  puts $report [format "%-8s %6d cells %7.1f um2 in %7.1f um2, {%s}" $group [llength [dict get $members $group]] [group_area [dict get $members $group]] $room [lmap box $boxes_of_group {lmap value $box {format %.3f $value}}]]
}
close $report

# density high enough that the hub's logic packs around its regions instead of spreading into the channels
global_placement -timing_driven -routability_driven -density 0.7

# the regions only guide global placement: the legalizer keeps every other cell out of a region, which would
# leave the repair buffers of the hub's nets no room
foreach region [$block getRegions] {
  foreach cells [$region getGroups] {
    odb::dbGroup_destroy $cells
  }
  odb::dbRegion_destroy $region
}

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
