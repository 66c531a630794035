set report $::env(CHECKS_REPORT)
set mode $::env(CHECKS_MODE)
set corner $::env(CHECKS_CORNER)
file mkdir [file dirname $report]
set output [open $report w]
puts $output "flat timing, mode $mode, corner $corner"

if { [catch { source [file join [file dirname [info script]] check_flat.tcl] } message] } {
  puts $output "FAIL load: $message"
  puts $output "TIMING FAIL"
  close $output
  exit 1
}

# slack of every check, setup and recovery as max, hold and removal as min
set failures 0
foreach {side name} {max setup min hold} {
  set endpoints [sta::endpoint_violation_count $side]
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  # a slack beyond a microsecond is the timer's infinity, so nothing was timed
  if { ![string is double -strict $wns] || abs($wns) > 1e6 } {
    puts $output "FAIL $name $mode $corner: no constrained path"
    incr failures
    continue
  }
  set status [expr {$wns < 0 ? "FAIL" : "PASS"}]
  if { $wns < 0 } {
    incr failures
  }
  puts $output [format "%s %s %s %s: WNS %.1f ps, TNS %.1f ps, %d endpoints below zero" \
    $status $name $mode $corner $wns $tns $endpoints]
}
close $output

report_checks -path_delay max -format end -group_path_count 5 >> $report
report_checks -path_delay min -format end -group_path_count 5 >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report

set output [open $report a]
puts $output [expr {$failures ? "TIMING FAIL" : "TIMING PASS"}]
close $output
exit [expr {$failures ? 1 : 0}]
