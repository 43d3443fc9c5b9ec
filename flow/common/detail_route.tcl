# options of the router at hand come from the make include of the tools
set route_options [expr {[info exists ::env(ROUTE_OPTIONS)] ? $::env(ROUTE_OPTIONS) : {}}]

# a further call starts from the wires of the one before, with another seed, so that it does not repeat the
# search that left those markers; the router goes on while a call leaves fewer markers than any before it, and
# the database of the call that left the fewest is the stage's result, since a call can also add markers
set reports $::env(REPORTS)
set best -1
for {set pass 1} {$pass <= 5} {incr pass} {
  set seed [expr {$pass == 1 ? {} : [list -or_seed $pass]}]
  detailed_route -output_drc $reports/route_drc_$pass.rpt -droute_end_iter 64 -verbose 1 {*}$seed {*}$route_options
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
