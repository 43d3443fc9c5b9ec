# a further call starts from the wires of the one before, so the router goes on while markers are left
set report $::env(REPORTS)/route_drc.rpt
for {set pass 1} {$pass <= 3} {incr pass} {
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
  set file [open $report]
  set markers [regexp -all -line {^violation type} [read $file]]
  close $file
  puts "detailed route pass $pass: $markers markers"
  if {$markers == 0} {
    break
  }
}

# rows filled after routing with the fill of each threshold flavour; fill cells carry only the rails
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
