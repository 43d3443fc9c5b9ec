set crossbar [open $out/crossbar.txt w]
set results [get_pins {g_tile*/res_*}]
set period [get_property [get_clocks gclk] period]
set failures 0

# no multicycle exception may stand in the constraints as read, since this check cannot tell which paths one covers
write_sdc -no_timestamp $out/crossbar_constraints.sdc
set stream [open $out/crossbar_constraints.sdc]
foreach line [split [string map [list "\\\n" ""] [read $stream]] "\n"] {
  if {[string match "set_multicycle_path*" $line]} {
    puts $crossbar "FAIL crossbar multicycle exception: [string range $line 0 119]"
    incr failures
  }
}
close $stream

# the worst path from a tile result into every register of each port stage
set ports [llength [get_ports {sconv*_valid}]]
for {set port 0} {$port < $ports} {incr port} {
  set registers [get_pins "g_port\[$port\].u_port_stage.*/D"]
  set report $out/crossbar_port$port.txt
  report_checks -path_delay max -through $results -to $registers -group_path_count 100000 -endpoint_path_count 1 \
    -digits 1 > $report
  set stream [open $report]
  set text [read $stream]
  close $stream

  set count 0
  set unparsed 0
  set cycles {}
  set worst {}
  foreach block [lrange [split [string map {"Startpoint: " \x01} $text] \x01] 1 end] {
    set edges [regexp -all -inline -line {^\s*-?[\d.]+\s+(-?[\d.]+)\s+clock gclk \(rise edge\)$} $block]
    if {![regexp {^(\S+)} $block -> start] || ![regexp {Endpoint: (\S+)} $block -> end]
        || ![regexp {(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)} $block -> slack] || [llength $edges] != 4} {
      incr unparsed
      continue
    }
    incr count
    set cycle [expr {[lindex $edges 3] - [lindex $edges 1]}]
    if {abs($cycle - $period) > 0.05} {
      lappend cycles "$end ($cycle ps)"
    }
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack $start $end]
    }
  }

  set passed [expr {$count > 0 && !$unparsed && ![llength $cycles] && [lindex $worst 0] >= 0}]
  if {!$passed} {
    incr failures
  }
  puts $crossbar [format "%s crossbar port %d: %d endpoints, worst %s ps, %s -> %s" [expr {$passed ? "PASS" : "FAIL"}] \
    $port $count [expr {$count ? [lindex $worst 0] : "none"}] [lindex $worst 1] [lindex $worst 2]]
  if {$unparsed} {
    puts $crossbar "     $unparsed paths of $report not read"
  }
  if {[llength $cycles]} {
    puts $crossbar [format "     %d paths not one cycle of %g ps, such as %s" [llength $cycles] $period [lindex $cycles 0]]
  }
}

puts $crossbar [format "%s crossbar single-cycle setup at %s" [expr {$failures ? "FAIL" : "PASS"}] $corner]
close $crossbar
