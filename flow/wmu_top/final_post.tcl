# Slack with the extracted parasitics read for each corner
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
