foreach lib $::env(SS_LIBS) {
  read_liberty $lib
}

if {[info exists ::env(IN_DB)]} {
  read_db $::env(IN_DB)
} else {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design tsu_tile
}

read_sdc constraints/tsu_tile.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE)
