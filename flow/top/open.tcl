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
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
