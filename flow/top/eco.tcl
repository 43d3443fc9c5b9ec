source flow/top/open_clocked.tcl

# each port's output-register clock gates take their enable from the logic that sconvK_ready drives, and they open
# about 80 ps ahead of the registers, so that path was the top's worst (run top-14: -35.9 ps, the enable gates 54
# um north of the pin and their buffers strung out along the slices); the enable gates move to the middle of the
# clock gates, whose span is about 104 um, the buffers between them go, and the last gate, sized up, drives all
# seven; only the nets of these cells are routed again
proc sequential {inst} {
  regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$inst getMaster] getName]
}
proc combinational_cone {front forward} {
  set found {}
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {$forward} {
        set gates [lmap load [$net getITerms] {if {[$load isInputSignal]} {$load getInst} else continue}]
      } else {
        set driver [$net getFirstOutput]
        set gates [expr {$driver eq "NULL" ? {} : [list [$driver getInst]]}]
      }
      foreach gate $gates {
        if {[dict exists $found $gate] || [[$gate getMaster] isBlock] || [sequential $gate]} continue
        dict set found $gate 1
        foreach iterm [$gate getITerms] {
          if {[$iterm getNet] ne "NULL" && ($forward ? [$iterm isOutputSignal] : [$iterm isInputSignal])} {
            lappend next [$iterm getNet]
          }
        }
      }
    }
    set front $next
  }
  return $found
}

remove_fillers
global_route -start_incremental
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set movers {}
set enable_report {}
for {set port 0} {$port < 4} {incr port} {
  set gates {}
  foreach inst [$block getInsts] {
    if {[regexp "^g_port\\\[$port\\\]\\.u_port_stage\\.u_output\\..*u_icg" [string map {\\ {}} [$inst getName]]]} {
      lappend gates $inst
    }
  }
  set ready [$block findBTerm sconv${port}_ready]
  set ahead [combinational_cone [lmap gate $gates {[$gate findITerm ENA] getNet}] 0]
  set behind [combinational_cone [list [$ready getNet]] 1]
  set xs [lmap gate $gates {lindex [$gate getLocation] 0}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {[tcl::mathop::+ {*}[lmap gate $gates {lindex [$gate getLocation] 1}]] / [llength $gates]}]

  # the logic gates between pin and clock gates move; the last of them reaches every enable through buffers alone
  set last ""
  foreach gate [dict keys $ahead] {
    if {![dict exists $behind $gate] || [string match BUF* [[$gate getMaster] getName]]} continue
    dict set movers $gate [list $x $y]
    set tree {}
    set front [list [[$gate findITerm Y] getNet]]
    set reached 0
    set clean 1
    while {[llength $front]} {
      set next {}
      foreach net $front {
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set inst [$load getInst]
          if {[lsearch -exact $gates $inst] >= 0} {
            incr reached
          } elseif {[string match BUF* [[$inst getMaster] getName]]} {
            lappend tree $inst
            lappend next [[$inst findITerm Y] getNet]
          } else {
            set clean 0
          }
        }
      }
      set front $next
    }
    if {$clean && $reached == [llength $gates]} {
      set last [list $gate $tree]
    }
  }
  if {$last eq ""} {
    error "eco: no gate drives port $port's output clock gates through buffers alone"
  }
  lassign $last gate tree

  # the enable buffers go
  set net [[$gate findITerm Y] getNet]
  foreach buffer $tree {
    set out [[$buffer findITerm Y] getNet]
    foreach iterm [$buffer getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $buffer
    if {![llength [$out getITerms]]} {
      odb::dbNet_destroy $out
    }
  }

  # every clock gate on the last gate's net, an inverter up to INVx8
  foreach icg $gates {
    set enable [$icg findITerm ENA]
    if {[$enable getNet] ne "NULL"} {
      $enable disconnect
    }
    $enable connect $net
  }
  if {[string match INV* [[$gate getMaster] getName]]} {
    $gate swapMaster [[ord::get_db] findMaster INVx8_ASAP7_75t_SL]
  }

  # the pin's buffer now drives the wire to the enable gates as well, so it goes up to BUFx12f
  set bypassed 0
  foreach load [[$ready getNet] getITerms] {
    set inst [$load getInst]
    if {[$load isInputSignal] && [string match BUF* [[$inst getMaster] getName]] && [dict exists $ahead $inst]} {
      $inst swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
      dict set movers $inst [$inst getLocation]

      # a buffer on its other branch goes as well, so that the pin's buffer drives the logic of the port's
      # control registers, about 55 um north, directly (run top-15: a BUFx2 there took 37 ps of the path into
      # count[1], which met by 1.8 ps)
      set out [[$inst findITerm Y] getNet]
      foreach iterm [$out getITerms] {
        set buffer [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$buffer getMaster] getName]]} continue
        set behind [[$buffer findITerm Y] getNet]
        set far {}
        foreach pin [$behind getITerms] {
          if {[$pin isInputSignal]} {
            lappend far $pin
          }
        }
        foreach pin [$buffer getITerms] {
          if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "SIGNAL"} {
            $pin disconnect
          }
        }
        odb::dbInst_destroy $buffer
        foreach pin $far {
          $pin disconnect
          $pin connect $out
        }
        odb::dbNet_destroy $behind
        incr bypassed
      }
    }
  }
  lappend enable_report [format "port %d: %s drives the %d clock gates from %.1f %.1f um, %d buffers removed, %d on the control branch" \
    $port [$gate getName] [llength $gates] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $tree] $bypassed]
}
global_connect

# the moved and new cells are legalized while every other cell stays, and only their nets are routed again
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $movers $inst] || [[$inst getMaster] isBlock]} continue
  set status [$inst getPlacementStatus]
  if {$status in {PLACED FIRM}} {
    dict set held $inst $status
    $inst setPlacementStatus LOCKED
  }
}
set touched {}
dict for {inst spot} $movers {
  $inst setLocation {*}$spot
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict set touched [$iterm getNet] 1
    }
  }
}
detailed_placement
dict for {inst status} $held {
  $inst setPlacementStatus $status
}
foreach net [dict keys $touched] {
  if {[set wire [$net getWire]] ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set route_options [expr {[info exists ::env(ROUTE_OPTIONS)] ? $::env(ROUTE_OPTIONS) : {}}]
detailed_route -output_drc $::env(REPORTS)/eco_route_drc.rpt -verbose 1 {*}$route_options
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# timing from the routed wires, as the sign-off extraction sees them; the routing still holds shorts, which the
# views' extraction options let it pass
set extract_options [expr {[info exists ::env(VIEW_EXTRACT_OPTIONS)] ? $::env(VIEW_EXTRACT_OPTIONS) : {}}]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$extract_options
write_spef $::env(REPORTS)/eco_before.spef
read_spef $::env(REPORTS)/eco_before.spef
set report [open $::env(REPORTS)/eco_slack.txt w]
puts $report [join $enable_report \n]
puts $report [format "before: setup %.1f ps, tns %.1f ps, hold %.1f ps" [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# every cell on a path that misses setup at the slow corner, or meets it by under 25 ps, takes its SLVT twin; the
# twins share footprint and pins, so the routed wires stay as they are and no net is routed again; the margin
# covers the difference from sign-off's extraction, which read a path that met by over 5 ps here at -16.7 ps
# (run top-14)
set db [ord::get_db]
set swapped {}
for {set round 1} {$round <= 4} {incr round} {
  set count 0
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 25 -corner slow] {
    foreach point [get_property $path points] {
      set inst [$block findInst [get_full_name [get_property [get_property $point pin] instance]]]
      if {$inst eq "NULL" || [dict exists $swapped [$inst getName]]} continue
      if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> base flavour]} continue
      set twin [$db findMaster ${base}_ASAP7_75t_SL]
      if {$twin eq "NULL"} continue
      dict set swapped [$inst getName] [$inst getMaster]
      $inst swapMaster $twin
      incr count
    }
  }
  puts $report [format "round %d: %d cells to SLVT, setup %.1f ps, tns %.1f ps" $round $count [worst_slack -max] [total_negative_slack -max]]
  if {$count == 0} break
}

# a swapped cell on a path that now meets hold at the fast corner by under 5 ps goes back, since this extraction
# and sign-off's differ by a few picoseconds
set restored 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 5 -corner fast] {
  foreach point [get_property $path points] {
    set inst [$block findInst [get_full_name [get_property [get_property $point pin] instance]]]
    if {$inst eq "NULL" || ![dict exists $swapped [$inst getName]]} continue
    $inst swapMaster [dict get $swapped [$inst getName]]
    dict unset swapped [$inst getName]
    incr restored
  }
}
puts $report [format "after: %d cells to SLVT, %d restored for hold, setup %.1f ps, tns %.1f ps, hold %.1f ps" \
  [dict size $swapped] $restored [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
close $report

# the grid again, with each cut from M5 to M7 in a stack on its own pad: the stacks' M6 pads took the M8 strap's
# 2 um, over M6's greatest width of 0.64 um; single cuts get M6 patches of 54 nm for the least area, so they stand
# 88 nm apart to keep 32 nm of M6 between them; the kit's fixed vias stream as drawn, and their V7 array closes
# with 11 nm of M7 past its end cuts; straps and their places are those of the pdn stage
# the M9 pins go too, since pdngen draws no strap where a pin already stands
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
set tile_middles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend tile_middles [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  }
}
set tile_middles [lsort -real -unique $tile_middles]
set m8_pitch [expr {round(([lindex $tile_middles end] - [lindex $tile_middles 0]) / 6.0 * 1000) / 1000.0}]
set core_south [expr {[[$block getCoreArea] yMin] / 1000.0}]
set m8_offset [expr {fmod([lindex $tile_middles 0] + 0.3 - 2.0 - $core_south, $m8_pitch)}]
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
set stack {-cut_pitch {0.078 0.078} -split_cuts {M6 0.088} -fixed_vias {VIA56 VIA67}}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} {*}$stack
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}
define_pdn_grid -name tiles -macro -cells tsu_tile -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tiles -layers {M5 M8} {*}$stack
pdngen

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
