foreach lib $::env(SS_LIBS) {
  read_liberty $lib
}
read_liberty $::env(TILE_LIB)

if {[info exists ::env(IN_DB)]} {
  read_db $::env(IN_DB)
} else {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  read_lef $::env(TILE_LEF)
  read_verilog $::env(NETLIST)
  link_design tsu_top
}

read_sdc constraints/tsu_top.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# signal wires are estimated on M6 and M7, where the top's buses cross the tiles; the platform's figure is M2 and M3
set_wire_rc -signal -layers {M6 M7}
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

# the hub, between the south row's tiles either side of the keep-out, up to their north edge
proc hub_box {} {
  set block [ord::get_db_block]
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set keepout [$blockage getBBox]
    }
  }
  set core [$block getCoreArea]
  set west [$core xMin]
  set east [$core xMax]
  set north [$core yMin]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock] || [$box yMin] >= [$keepout yMax] || [$box yMax] <= [$keepout yMin]} {
      continue
    }
    if {[$box xMax] <= [$keepout xMin]} {
      set west [expr {max($west, [$box xMax])}]
    } elseif {[$box xMin] >= [$keepout xMax]} {
      set east [expr {min($east, [$box xMin])}]
    }
    set north [expr {max($north, [$box yMax])}]
  }
  lmap value [list $west [$core yMin] $east $north] {expr {$value / 1000.0}}
}
