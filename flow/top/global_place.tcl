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
for {set port 0} {$port < 4} {incr port} {
  dict set prefixes port$port [list "g_port\[$port\].u_port_stage." "u_crossbar.g_port\[$port\]."]
}
dict set prefixes core {u_reorder. u_input_stage. u_distributor. u_broadcast.u_first. u_broadcast.load_first u_broadcast.vtx_load}
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> tile]} {
    dict set tiles $tile $inst
    dict set prefixes copy[expr {$tile / 2}] [list "u_broadcast.g_copy\[[expr {$tile / 2}]\]."]
  }
}

set members {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  dict for {group starts} $prefixes {
    foreach start $starts {
      if {[string first $start $name] == 0} {
        dict lappend members $group $inst
      }
    }
  }
}

# logic next to several groups goes with the core, which lies between them
set owner {}
dict for {group insts} $members {
  foreach inst [near_logic $insts] {
    dict lappend owner $inst $group
  }
}
dict for {inst groups} $owner {
  set groups [lsort -unique $groups]
  dict lappend members [expr {[llength $groups] == 1 ? [lindex $groups 0] : "core"}] $inst
}

# regions: a slice of the hub's south part for each port under its pins, the core above them and beside the
# keep-out, and the bus channel east of the hub for the broadcast copies of the east tiles, which face it
proc group_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  expr {$area / double([[ord::get_db_tech] getDbUnitsPerMicron]) ** 2}
}
set port_area [tcl::mathfunc::max {*}[lmap port {0 1 2 3} {group_area [dict get $members port$port]}]]
set port_width [expr {($hub_east - $hub_west) / 4}]
set port_density 0.35
set port_north [expr {2.16 * round(min([lindex $keepout 1] - 12.0, $hub_south + $port_area / $port_density / $port_width) / 2.16)}]
set boxes {}
for {set port 0} {$port < 4} {incr port} {
  set west [expr {$hub_west + $port * $port_width}]
  dict set boxes port$port [list [list $west $hub_south [expr {$west + $port_width}] $port_north]]
}
dict set boxes core [list [list $hub_west $port_north $hub_east [lindex $keepout 1]] [list $hub_west [lindex $keepout 1] [lindex $keepout 0] $hub_north]]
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
