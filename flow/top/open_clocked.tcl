# slow corner for setup and fast corner for hold, each with the tile's view of that corner
define_corners slow fast
foreach lib $::env(SS_LIBS) {
  read_liberty -corner slow $lib
}
read_liberty -corner slow $::env(TILE_LIB)
foreach lib $::env(FF_LIBS) {
  read_liberty -corner fast $lib
}
read_liberty -corner fast $::env(TILE_LIB_FAST)
read_db $::env(IN_DB)

# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc constraints/tsu_top.sdc
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -signal -layers {M6 M7}
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE)
