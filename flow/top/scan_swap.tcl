source flow/top/open.tcl

# every DFFHQN becomes the SDFH of the same drive and threshold; the scan input stays open until the stitch
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQN(x\d+)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename ${name}_plain
  set scan [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$flavour] $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

# timing-driven placement would buffer the enable by its own rules, and the stitch builds its tree instead
$scan_enable setDoNotTouch 1

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
puts "scan swap: $swapped flops replaced, $left plain flops left"
if {$left > 0} {
  error "scan swap: $left flops have no scan twin"
}

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
