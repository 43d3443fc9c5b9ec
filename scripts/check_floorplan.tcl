# usage: openroad -exit scripts/check_floorplan.tcl, with CHECK_LEVEL (tile or top), CHECK_DEF, TECH_LEF, CELL_LEFS
# and, for the top, TILE_LEF and TILE_DEF; exits 1 when any check fails or cannot run
set level $::env(CHECK_LEVEL)
set failures 0

proc verdict {name passed detail} {
  global failures
  puts [format "%-4s %-14s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

proc microns {dbu} {
  expr {$dbu / 1000.0}
}

# distance between two boxes {x0 y0 x1 y1}, 0 when they touch or overlap
proc box_gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1))}]
  set dy [expr {max(0, max($by0 - $ay1, $ay0 - $by1))}]
  expr {hypot($dx, $dy)}
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc inst_box {inst} {
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}
}

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
if {$level eq "top"} {
  read_lef $::env(TILE_LEF)
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {microns $value}]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# signal routes as {layer box} pairs, read from the DEF's NETS section
set signal_segments {}
set stream [open $::env(CHECK_DEF)]
set text [read $stream]
close $stream
set units 1000.0
regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units
set start [string first "\nNETS " $text]
if {$start >= 0} {
  set section [string range $text $start [string first "\nEND NETS" $text $start]]
  foreach {match layer points} [regexp -all -inline {(?:ROUTED|NEW) (M\d+) ((?:\( [^)]* \) ?)+)} $section] {
    set previous {}
    foreach {match x y} [regexp -all -inline {\( (\S+) (\S+)(?: \S+)? \)} $points] {
      if {$x eq "*"} {
        set x [lindex $previous 0]
      }
      if {$y eq "*"} {
        set y [lindex $previous 1]
      }
      if {[llength $previous]} {
        lassign $previous px py
        lappend signal_segments $layer [list [expr {min($px, $x) / $units}] [expr {min($py, $y) / $units}] [expr {max($px, $x) / $units}] [expr {max($py, $y) / $units}]]
      }
      set previous [list $x $y]
    }
  }
}

# cells by kind
set cell_area 0.0
set tiles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend tiles $inst
  } elseif {[$master isCore] || [$master getType] in {CORE_WELLTAP CORE CORE_TIEHIGH CORE_TIELOW CORE_SPACER ENDCAP_PRE}} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}

# utilization: the tile's cells over its core, the top's cells and all tiles' cells over the core less the keep-out
set keepout {}
if {$level eq "tile"} {
  set utilization [expr {100.0 * $cell_area / $core_area}]
  if {[info exists ::env(CHECK_FIGURES)]} {
    set figures [open $::env(CHECK_FIGURES) w]
    puts $figures "cell_area_um2 $cell_area"
    close $figures
  }
  # the outline holds the routed cells at 70%, and placement comes before the trees and repair that add about 7%
  verdict utilization [expr {$utilization >= 62.0 && $utilization <= 80.0}] [format "%.1f%% of %.1f um2 (outline at 70%% of the routed cells, placed 62%% to 80%%)" $utilization $core_area]
} else {
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set keepout [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
  }
  set tile_cell_area [expr {[info exists ::env(TILE_CELL_AREA)] ? $::env(TILE_CELL_AREA) : 0.0}]
  set all_cells [expr {$cell_area + [llength $tiles] * $tile_cell_area}]
  set free_area [expr {$core_area - 1600.0}]
  set utilization [expr {100.0 * $all_cells / $free_area}]
  verdict utilization [expr {$tile_cell_area > 0 && $utilization >= 58.0 && $utilization <= 70.0}] [format "%.1f%% of %.1f um2 less the keep-out (%d tiles of %.1f um2 and %.1f um2 of the top's cells; outline at 60%%)" $utilization $core_area [llength $tiles] $tile_cell_area $cell_area]
}

# keep-out: 40 x 40 um centred at 35% of the width and 40% of the height, clear of cells and of M1 to M5 wires
if {$level eq "top"} {
  set expected [list [expr {0.35 * $die_width - 20}] [expr {0.40 * $die_height - 20}] [expr {0.35 * $die_width + 20}] [expr {0.40 * $die_height + 20}]]
  set placed_right [expr {[llength $keepout] == 4 && max(abs([lindex $keepout 0] - [lindex $expected 0]), abs([lindex $keepout 1] - [lindex $expected 1]), abs([lindex $keepout 2] - [lindex $expected 2]), abs([lindex $keepout 3] - [lindex $expected 3])) < 0.3}]
  verdict keepout_place $placed_right "placement blockage at {$keepout}, expected {[lmap value $expected {format %.2f $value}]}"
  if {!$placed_right} {
    set keepout $expected
  }
  set inside {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [inst_box $inst] $keepout]} {
      lappend inside [$inst getName]
    }
  }
  verdict keepout_cells [expr {[llength $inside] == 0}] "[llength $inside] instances inside [lrange $inside 0 4]"

  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {[overlaps [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}] $keepout]} {
      lappend blocked $layer
    }
  }
  set missing [lmap layer {M1 M2 M3 M4 M5} {if {$layer in $blocked} continue; set layer}]
  verdict keepout_block [expr {[llength $missing] == 0}] "routing blockages over the keep-out on [lsort -unique $blocked], missing on {$missing}"

  set wires 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq "NULL"} continue
        if {[[$box getTechLayer] getRoutingLevel] <= 5 && [[$box getTechLayer] getRoutingLevel] > 0
            && [overlaps [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}] $keepout]} {
          incr wires
        }
      }
    }
  }
  foreach {layer box} $signal_segments {
    if {$layer in {M1 M2 M3 M4 M5} && [overlaps $box $keepout]} {
      incr wires
    }
  }
  verdict keepout_wires [expr {$wires == 0}] "$wires supply or signal shapes on M1 to M5 inside the keep-out"

  # clearance and facing edges
  set nearest 1e9
  set facing {}
  foreach tile $tiles {
    set box [inst_box $tile]
    set nearest [expr {min($nearest, [box_gap $box $keepout])}]
    set orient [$tile getOrient]
    lassign $box x0 y0 x1 y1
    set bus_y [expr {$orient in {R0 MY} ? $y0 : $y1}]
    set beyond [expr {$orient in {R0 MY} ? [lindex $keepout 3] <= $bus_y : [lindex $keepout 1] >= $bus_y}]
    set strip [expr {abs(($orient in {R0 MY} ? [lindex $keepout 3] : [lindex $keepout 1]) - $bus_y)}]
    if {$beyond && [lindex $keepout 0] < $x1 && $x0 < [lindex $keepout 2] && $strip < 8.0} {
      lappend facing "[$tile getName] [format %.2f $strip]"
    }
  }
  verdict keepout_gap [expr {$nearest >= 5.0}] [format "nearest tile %.2f um from the keep-out (at least 5)" $nearest]
  verdict bus_edges [expr {[llength $facing] == 0}] "tiles whose bus edge faces the keep-out across less than 8 um: {$facing}"

  set wrong {}
  foreach tile $tiles {
    if {[$tile getOrient] ni {R0 MX MY R180}} {
      lappend wrong "[$tile getName] [$tile getOrient]"
    }
  }
  verdict orientation [expr {[llength $tiles] > 0 && [llength $wrong] == 0}] "[llength $tiles] tiles, rotated: {$wrong}"

  # channels: every gap between neighbouring tiles is at most 12 um, but for the one hub gap that holds the keep-out
  set wide {}
  set widest 0.0
  foreach tile $tiles {
    set a [inst_box $tile]
    foreach other $tiles {
      set b [inst_box $other]
      if {$tile eq $other} continue
      lassign $a ax0 ay0 ax1 ay1
      lassign $b bx0 by0 bx1 by1
      set gap ""
      if {$bx0 >= $ax1 && $ay0 < $by1 && $by0 < $ay1} {
        set gap [expr {$bx0 - $ax1}]
        set channel [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
      } elseif {$by0 >= $ay1 && $ax0 < $bx1 && $bx0 < $ax1} {
        set gap [expr {$by0 - $ay1}]
        set channel [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
      }
      if {$gap eq ""} continue
      set between 0
      foreach third $tiles {
        if {$third ne $tile && $third ne $other && [overlaps [inst_box $third] $channel]} {
          set between 1
        }
      }
      if {$between} continue
      set hub [expr {[box_gap $channel $keepout] < 1e-3 || [lindex $channel 1] <= [lindex $keepout 1] && [lindex $channel 3] >= [lindex $keepout 3] || [lindex $channel 0] <= [lindex $keepout 0] && [lindex $channel 2] >= [lindex $keepout 2]}]
      if {!$hub} {
        set widest [expr {max($widest, $gap)}]
        if {$gap > 12.0 + 1e-6} {
          lappend wide "[$tile getName]-[$other getName] [format %.2f $gap]"
        }
      }
    }
  }
  verdict channels [expr {[llength $wide] == 0}] [format "widest plain channel %.2f um (at most 12) %s" $widest [lrange $wide 0 3]]
}

# pin sides
proc pin_side {bterm} {
  global die_width die_height
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set layer [[$box getTechLayer] getName]
      set side [expr {$y < 0.5 ? "south" : $y > $die_height - 0.5 ? "north" : $x < 0.5 ? "west" : $x > $die_width - 0.5 ? "east" : "inside"}]
      return [list $side $layer $x $y]
    }
  }
  return {unplaced {} 0 0}
}
set misplaced {}
set order {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ne [expr {$level eq "tile" ? "M5" : "M9"}]} {
          lappend misplaced "$name on $layer"
        }
      }
    }
    continue
  }
  lassign [pin_side $bterm] side layer x y
  if {$level eq "tile"} {
    if {[regexp {^res_(valid|data|ports|seq)} $name]} {
      set want inside
      set layers {M5}
    } elseif {[regexp {^(vtx_|res_pop|tile_credit|cfg_quiesce)} $name]} {
      set want south
      set layers {M3 M5}
    } else {
      set want west
      set layers {M2 M4 M6}
    }
  } else {
    set layers {M2 M3 M4 M5 M6 M7}
    if {[string match pa_* $name]} {
      set want north
    } elseif {[string match sconv* $name]} {
      set want south
      regexp {^sconv(\d)} $name -> port
      dict lappend order $port $x
    } else {
      set want west
    }
  }
  if {$side ne $want || $layer ni $layers} {
    lappend misplaced "$name $side $layer"
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] "[llength [$block getBTerms]] ports, misplaced: [lrange $misplaced 0 5]"
if {$level eq "top"} {
  set in_order 1
  for {set port 1} {$port < 4} {incr port} {
    if {![dict exists $order $port] || ![dict exists $order [expr {$port - 1}]]
        || [tcl::mathfunc::max {*}[dict get $order [expr {$port - 1}]]] >= [tcl::mathfunc::min {*}[dict get $order $port]]} {
      set in_order 0
    }
  }
  verdict port_order $in_order "sconv0 to sconv3 from west to east"
}

# scan chains, traced from scan_in through SI pins to scan_out
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set through [$driver getInst]
    set name [[$through getMaster] getName]
    set net [[$through findITerm [expr {[string match ICG* $name] ? "CLK" : "A"}]] getNet]
  }
  return ""
}
# the scan inputs and scan outputs that a net reaches directly or through buffers and inverters that repair added
proc scan_successors {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {([$master isBlock] && [string match scan_in* $pin]) || ([string match SDFH* [$master getName]] && $pin eq "SI")} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}
set expected_chains [expr {$level eq "tile" ? {gclk 4 rclk 1} : [list gclk [llength $tiles] rclk 1]}]
set chain_count 0
set chain_faults {}
set visited {}
set per_domain {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  incr chain_count
  set net [$bterm getNet]
  set domains {}
  set last ""
  set flops 0
  set ended ""
  for {set step 0} {$step < 200000 && $net ne "NULL"} {incr step} {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      lappend chain_faults "chain $chain [expr {[llength $next] ? "forks" : "stops"}] after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    set next [lindex $next 0]
    if {[string match *dbBTerm* $next]} {
      set ended [$next getName]
      break
    }
    set inst [$next getInst]
    if {[[$inst getMaster] isBlock]} {
      regexp {\[(\d+)\]} [[$next getMTerm] getName] -> inner
      dict set domains [expr {$inner < 4 ? "gclk" : "rclk"}] 1
      set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
    } else {
      dict set domains [clock_source [$inst findITerm CLK]] 1
      if {$last ne "" && [regexp {^(.+)\.stage1\$} [$last getName] -> prefix] && ![string match "$prefix.stage2\$*" [$inst getName]]} {
        lappend chain_faults "chain $chain: [$last getName] is not followed by its second stage"
      }
      dict set visited [$inst getName] 1
      incr flops
      set net [[$inst findITerm QN] getNet]
    }
    set last $inst
  }
  if {$ended ne "scan_out\[$chain\]"} {
    lappend chain_faults "chain $chain ends at '$ended'"
  }
  if {$last ne "" && [regexp {\.stage1\$} [$last getName]]} {
    lappend chain_faults "chain $chain ends on the first stage [$last getName]"
  }
  if {[dict size $domains] != 1} {
    lappend chain_faults "chain $chain mixes or lacks clocks: [dict keys $domains]"
  } else {
    dict incr per_domain [lindex [dict keys $domains] 0]
  }
  puts "     chain $chain: $flops flops, clock [dict keys $domains]"
}
set unchained 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $visited [$inst getName]]} {
    incr unchained
  }
}
set domain_match 1
dict for {domain count} $expected_chains {
  if {![dict exists $per_domain $domain] || [dict get $per_domain $domain] != $count} {
    set domain_match 0
  }
}
verdict scan_chains [expr {[llength $chain_faults] == 0 && $unchained == 0 && $domain_match}] "chains by clock {$per_domain}, expected {$expected_chains}, $unchained scan flops outside every chain [lrange $chain_faults 0 3]"

# routing layers: the flow's setting and every wire in the database
set flow_file flow/$level/floorplan.tcl
set top_layer [expr {$level eq "tile" ? "M5" : "M7"}]
set setting ""
set stream [open $flow_file]
regexp {set_routing_layers -signal (\S+)-(\S+)} [read $stream] -> low setting
close $stream
set high_wires 0
set limit [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach {layer box} $signal_segments {
  if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $limit} {
    incr high_wires
  }
}
verdict layers [expr {$setting eq $top_layer && $high_wires == 0}] "signal routing up to '$setting' in $flow_file (at most $top_layer), $high_wires wire segments above it"

puts [expr {$failures ? "FLOORPLAN CHECK FAIL ($failures)" : "FLOORPLAN CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
