# options of the router at hand come from the make include of the tools
set route_options [expr {[info exists ::env(ROUTE_OPTIONS)] ? $::env(ROUTE_OPTIONS) : {}}]

# a further call starts from the wires of the one before, with another seed, so that it does not repeat the
# search that left those markers; the router goes on while a call removes markers
set report $::env(REPORTS)/route_drc.rpt
set left -1
for {set pass 1} {$pass <= 5} {incr pass} {
  set seed [expr {$pass == 1 ? {} : [list -or_seed $pass]}]
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1 {*}$seed {*}$route_options
  set file [open $report]
  set markers [regexp -all -line {^violation type} [read $file]]
  close $file
  puts "detailed route pass $pass: $markers markers"
  if {$markers == 0 || ($left >= 0 && $markers >= $left)} {
    break
  }
  set left $markers
}

# rows filled after routing with the fill of each threshold flavour; fill cells carry only the rails
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
