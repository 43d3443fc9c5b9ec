source flow/top/open_clocked.tcl

# the first call stops after a fixed count of rounds, not at a time limit, so that the top routes alike on any
# machine; its markers, about 140 at that point, are left to the calls after it
set route_options [expr {[info exists ::env(ROUTE_OPTIONS)] ? $::env(ROUTE_OPTIONS) : {}}]
set first_rounds 25

# a further call starts from the wires of the one before, with another seed; the router goes on while a call
# leaves fewer markers than any before it, and the database of the call that left the fewest is the result
set reports $::env(REPORTS)
set best -1
for {set pass 1} {$pass <= 5} {incr pass} {
  set seed [expr {$pass == 1 ? {} : [list -or_seed $pass]}]
  set rounds [expr {$pass == 1 ? $first_rounds : 64}]
  detailed_route -output_drc $reports/route_drc_$pass.rpt -droute_end_iter $rounds -verbose 1 {*}$seed {*}$route_options
  set file [open $reports/route_drc_$pass.rpt]
  set markers [regexp -all -line {^violation type} [read $file]]
  close $file
  puts "detailed route pass $pass: $markers markers"
  if {$best >= 0 && $markers >= $best} {
    break
  }
  set best $markers
  file copy -force $reports/route_drc_$pass.rpt $reports/route_drc.rpt
  write_db $::env(OUT_DB)
  write_def $::env(OUT_DEF)
  if {$markers == 0} {
    break
  }
}
puts "detailed route: $best markers kept"
