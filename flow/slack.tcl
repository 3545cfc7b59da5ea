# Worst and total negative slack at one corner, in ps, for max (setup) or
# min (hold) paths.
proc worst_slack {corner check} {
  with_output_to_variable text [list report_checks -scene $corner -path_delay $check -format slack_only]
  if {![regexp {\nclk\s+(-?[0-9.]+)} $text -> slack]} {
    error "no $check slack at the $corner corner in: $text"
  }
  return $slack
}

proc total_negative_slack {corner check} {
  with_output_to_variable text [list report_checks -scene $corner -path_delay $check -format end \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach {line slack} [regexp -all -inline {(-[0-9.]+) \(VIOLATED\)} $text] {
    set total [expr {$total + $slack}]
  }
  return $total
}
