# usage: laypnr tools/equiv_netlist.tcl; IN_DB (.odb or .def) and OUT_DIR from tools/equiv.sh
if {[string match *.odb $::env(IN_DB)]} {
  read_db $::env(IN_DB)
} else {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  if {[info exists ::env(BLOCK_LEF)]} {
    read_lef $::env(BLOCK_LEF)
  }
  read_def $::env(IN_DB)
}
set block [ord::get_db_block]

# cells without signal pins
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(OUT_DIR)/stage.v

# the copy: scan outputs removed
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}

# the RTL feeds a block's first scan input from the top's scan input, where the stitch puts the top's segment
# ahead of it; under scan_en = 0 the block reads no scan input (its own proof shows this), but its pins are
# compared, so each such pin takes the head of its segment again, back through scan flops and buffers
proc segment_head {net} {
  set flops 0
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
      set net [[$inst findITerm SI] getNet]
      incr flops
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  list $net $flops
}
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match {scan_in*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [segment_head [$iterm getNet]] head flops
    if {$flops > 0} {
      puts "block scan input [$inst getName]/[[$iterm getMTerm] getName] takes [$head getName], $flops flops back"
      $iterm disconnect
      $iterm connect $head
      incr moved
    }
  }
}
puts "block scan inputs moved to their segment's head: $moved"

write_verilog -remove_cells $physical $::env(OUT_DIR)/netlist.v
