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

# an input pin's wire crosses a north tile, about 124 um, before its first buffer in the bus channel, so the
# input paths are short of slack (run top-17: pa_data[187] -19.7 ps at sign-off, 51.5 fF on the pin); where a
# chain of repair buffers follows that first buffer, the first buffer drives the register directly, which saves a
# buffer's delay and leaves the pin's wire as it is; the margin is the SLVT step's below
set extract_options [expr {[info exists ::env(VIEW_EXTRACT_OPTIONS)] ? $::env(VIEW_EXTRACT_OPTIONS) : {}}]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$extract_options
write_spef $::env(REPORTS)/eco_routed.spef
read_spef $::env(REPORTS)/eco_routed.spef
set rewired {}
set shortened 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 25 -corner slow -from [get_ports pa_data*]] {
  set net [[$block findBTerm [get_full_name [get_property $path startpoint]]] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  set first [[lindex $loads 0] getInst]
  set chain {}
  set out [[$first findITerm Y] getNet]
  while {1} {
    set loads [lmap iterm [$out getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    lappend chain $inst
    set out [[$inst findITerm Y] getNet]
  }
  if {![llength $chain] || [llength $loads] != 1} continue
  set head [[$first findITerm Y] getNet]
  set end [lindex $loads 0]
  foreach buffer $chain {
    set spent [lmap iterm [$buffer getITerms] {expr {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" ? [$iterm getNet] : [continue]}}]
    foreach iterm [$buffer getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $buffer
    foreach old $spent {
      if {$old ne $head && ![llength [$old getITerms]]} {
        odb::dbNet_destroy $old
      }
    }
  }
  if {[$end getNet] ne "NULL"} {
    $end disconnect
  }
  $end connect $head
  dict set rewired $head 1
  incr shortened
}
puts "eco: $shortened input wires drive their register from the first buffer"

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
  set clones {}
  set gone [dict create]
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
    } elseif {$clean && $reached} {
      lappend clones [list $gate $tree $reached]
    }
  }

  # repair can split the last gate into copies that each drive some of the clock gates; copies of one cell type
  # on the same input nets are one gate, so the first takes every clock gate and the others go with their buffers
  set merged 0
  if {$last eq "" && [llength $clones] > 1} {
    lassign [lindex $clones 0] gate tree
    set inputs [lmap iterm [$gate getITerms] {expr {[$iterm isInputSignal] ? [list [[$iterm getMTerm] getName] [$iterm getNet]] : [continue]}}]
    set type [regsub {_ASAP7_75t_(L|R|SL)$} [[$gate getMaster] getName] {}]
    set reached 0
    foreach clone $clones {
      lassign $clone copy copy_tree copy_reached
      set copy_inputs [lmap iterm [$copy getITerms] {expr {[$iterm isInputSignal] ? [list [[$iterm getMTerm] getName] [$iterm getNet]] : [continue]}}]
      if {[regsub {_ASAP7_75t_(L|R|SL)$} [[$copy getMaster] getName] {}] ne $type || $copy_inputs ne $inputs} {
        set reached -1
        break
      }
      incr reached $copy_reached
    }
    if {$reached == [llength $gates]} {
      foreach clone [lrange $clones 1 end] {
        lassign $clone copy copy_tree
        lappend tree {*}$copy_tree
        foreach iterm [$copy getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            $iterm disconnect
          }
        }
        dict unset movers $copy
        dict set gone $copy 1
        odb::dbInst_destroy $copy
        incr merged
      }
      set last [list $gate $tree]
    }
  }
  if {$last eq ""} {
    error "eco: no gate drives port $port's output clock gates through buffers alone"
  }
  lassign $last gate tree

  # the enable buffers go
  set net [[$gate findITerm Y] getNet]
  set spent [dict create]
  foreach buffer $tree {
    dict set gone $buffer 1
    dict set spent [[$buffer findITerm Y] getNet] 1
    foreach iterm [$buffer getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        dict set spent [$iterm getNet] 1
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $buffer
  }

  # every clock gate on the last gate's net, an inverter up to INVx8
  foreach icg $gates {
    set enable [$icg findITerm ENA]
    if {[$enable getNet] ne "NULL"} {
      dict set spent [$enable getNet] 1
      $enable disconnect
    }
    $enable connect $net
  }
  foreach old [dict keys $spent] {
    if {$old ne $net && ![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
      odb::dbNet_destroy $old
    }
  }
  set buffered 0
  if {[string match INV* [[$gate getMaster] getName]]} {
    $gate swapMaster [[ord::get_db] findMaster INVx8_ASAP7_75t_SL]
  } else {
    # a last gate without a stronger size gets a buffer beside it for the clock gates (run top-17: port 3's
    # OA21x2 drove them with 117 ps of slew, 10.3 ps short)
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] "enable_buffer_$port"]
    set enables [odb::dbNet_create $block "enable_buffered_$port"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $enables
    foreach icg $gates {
      set enable [$icg findITerm ENA]
      $enable disconnect
      $enable connect $enables
    }
    dict set movers $buffer [list $x $y]
    set buffered 1
  }

  # a buffer between the moved gates would stay where repair put it and draw their wire back to it (run top-17: a
  # BUFx6f between port 2's OAI21x1 and its inverter, 11 ends short by up to 20.3 ps), so it goes too, except the
  # pin's own buffer
  set inner 0
  foreach buffer [dict keys $ahead] {
    if {[dict exists $gone $buffer] || ![dict exists $behind $buffer] || ![string match BUF* [[$buffer getMaster] getName]]} continue
    set in [[$buffer findITerm A] getNet]
    if {$in eq [$ready getNet]} continue
    set out [[$buffer findITerm Y] getNet]
    set loads [lmap iterm [$out getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    foreach iterm [$buffer getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $buffer
    foreach load $loads {
      $load disconnect
      $load connect $in
    }
    odb::dbNet_destroy $out
    incr inner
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
  lappend enable_report [format "port %d: %s drives the %d clock gates from %.1f %.1f um%s, %d copies merged, %d buffers removed after it and %d before, %d on the control branch" \
    $port [$gate getName] [llength $gates] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$buffered ? " through a BUFx12f" : ""}] $merged [llength $tree] $inner $bypassed]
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
foreach net [dict keys $rewired] {
  dict set touched $net 1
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

# timing from the routed wires, as the sign-off extraction sees them; the routing can hold shorts, which the
# views' extraction options let it pass
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$extract_options
write_spef $::env(REPORTS)/eco_before.spef
read_spef $::env(REPORTS)/eco_before.spef
set report [open $::env(REPORTS)/eco_slack.txt w]
puts $report [join $enable_report \n]
puts $report "$shortened input wires drive their register from the first buffer"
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
