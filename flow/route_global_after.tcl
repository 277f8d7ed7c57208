# Detailed routing starts only from a global route without overflow

set last_report $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
if { [file exists $last_report] && [file size $last_report] > 0 } {
  utl::error FLW 1010 "Global route ends with overflow, see $last_report"
}
utl::info FLW 1011 "Global route ends without overflow"

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
