# one corner per session, so that every arc of the view comes from that corner's Liberty
set corner $::env(VIEW_CORNER)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(IN_DB)
read_sdc constraints/tsu_tile.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name tsu_tile_$corner -cell_name tsu_tile $::env(OUT_LIB)
if {[info exists ::env(OUT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
}
