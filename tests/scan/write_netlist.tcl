read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
if {[info exists ::env(BLOCK_LEF)]} {
  read_lef $::env(BLOCK_LEF)
}
read_def $::env(SCAN_DEF)
set block [ord::get_db_block]

# a net that carries a port's name without reaching the port would join it in the written netlist, so it is
# renamed first; an older stitch left one behind each scan output
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    puts "net [$bterm getName] does not reach its port: renamed"
    $net rename "[$bterm getName]_unreached"
  }
}

write_verilog $::env(SCAN_NETLIST)
