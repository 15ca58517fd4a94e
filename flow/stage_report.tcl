# Setup and hold by corner, with the worst paths written beside the flow's own reports.
proc report_stage_timing {stage} {
  foreach corner {slow fast} {
    puts [format "%s %s setup WNS %.1f TNS %.1f hold WNS %.1f TNS %.1f ps" $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} \
    -digits 1 > $::env(REPORTS_DIR)/${stage}_setup.rpt
  report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 \
    > $::env(REPORTS_DIR)/${stage}_hold.rpt
}
