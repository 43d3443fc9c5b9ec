read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
if {[info exists ::env(BLOCK_LEF)]} {
  read_lef $::env(BLOCK_LEF)
}
read_def $::env(LEVEL_DEF)

# one extraction serves every corner, since the kit has a single set of rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(LEVEL_SPEF)

# fill, tap and decap cells have no timing view and would link as empty boxes
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|TAPCELL|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $::env(LEVEL_NETLIST)
