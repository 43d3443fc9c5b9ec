# one corner per session, so that every arc of the view comes from that corner's liberty
set corner $::env(VIEW_CORNER)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(IN_DB)

# propagated clocks on the routed tree, with the port budgets taken from the mean arrival
set ::clock_tree_built 1
read_sdc constraints/tsu_tile.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT_LIB).spef
read_spef $::env(OUT_LIB).spef

write_timing_model -library_name tsu_tile_$corner -cell_name tsu_tile $::env(OUT_LIB)
if {[info exists ::env(OUT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
  write_verilog $::env(OUT_NETLIST)
  write_sdc -no_timestamp $::env(OUT_SDC)
}
