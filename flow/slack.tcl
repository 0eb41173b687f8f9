# Worst setup slack at the slow corner and worst hold slack at the fast corner, over every path
# group, with the count of endpoints below zero; for the ECO stage's summary

proc worst_slack {check corner} {
  set worst ""
  foreach path [find_timing_paths -path_delay $check -corner $corner] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc record_slack {label channel} {
  set setup_count [llength [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0.0]]
  set hold_count [llength [find_timing_paths -path_delay min -corner fast -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0.0]]
  set line [format "%-16s setup slow %7.3f ns (%d below 0)  hold fast %7.3f ns (%d below 0)" \
    $label [worst_slack max slow] $setup_count [worst_slack min fast] $hold_count]
  puts $line
  puts $channel $line
  flush $channel
}
