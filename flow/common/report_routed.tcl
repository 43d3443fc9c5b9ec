extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(REPORTS)/routed.spef
read_spef $::env(REPORTS)/routed.spef

set reports $::env(REPORTS)
set summary [open $reports/routed_summary.txt w]
foreach corner {slow fast} {
  foreach {label side} {setup max hold min} {
    puts $summary [format "%-5s %-5s WNS %8.1f ps  TNS %9.1f ps" $corner $label \
      [worst_slack -$side -corner $corner] [total_negative_slack -$side -corner $corner]]
  }
}
close $summary

report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/routed_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack -digits 1 > $reports/routed_hold.txt
report_clock_skew > $reports/routed_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/routed_electrical.txt
