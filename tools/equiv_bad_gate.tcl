# usage: laypnr tools/equiv_bad_gate.tcl; IN_DB, GATE (an instance), MASTER (its new cell) and OUT_DB
read_db $::env(IN_DB)

# one gate of another function, a bad input that the equivalence check must fail
set gate [[ord::get_db_block] findInst $::env(GATE)]
puts "[$gate getName]: [[$gate getMaster] getName] becomes $::env(MASTER)"
$gate swapMaster [[ord::get_db] findMaster $::env(MASTER)]

write_db $::env(OUT_DB)
