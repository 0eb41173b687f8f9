# Shared steps of the views' sessions

# Worst setup and hold slack at every data port, one line a port
proc write_port_slacks {path} {
  set slacks {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    lappend slacks [format "%-20s %s %s" [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
  }
  set channel [open $path w]
  puts $channel [join [lsort $slacks] \n]
  close $channel
}

# Port groups of the model comparison
set port_groups {
  packet_inputs {s_axis_tdata[*] s_axis_tvalid s_axis_tlast} input
  s_axis_tready {s_axis_tready} output
  sa_outputs {sa_data[*] sa_valid sa_stream} output
  sb_outputs {sb_data[*] sb_valid sb_stream} output
  scan_in {scan_in[*]} input
  scan_out {scan_out[*]} output
  rst_n {rst_n} input
  scan_en {scan_en} input
  scan_mode {scan_mode} input
}

# Setup and hold requirement of each input group and clock-to-output of each output group, in
# the terms write_timing_model uses: data arrival from the port against the clock's arrival at
# the register, plus the check. Budgets must be zero.
proc write_port_figures {path} {
  set channel [open $path w]
  foreach {group patterns direction} $::port_groups {
    set ports [get_ports $patterns]
    if {$direction eq "input"} {
      set figures {setup max hold min}
    } else {
      set figures {clock_to_output_max max clock_to_output_min min}
    }
    foreach {figure check} $figures {
      set worst ""
      set ends [expr {$direction eq "input" ? [find_timing_paths -from $ports -path_delay $check \
        -group_path_count 100000 -endpoint_path_count 1] : [find_timing_paths -to $ports \
        -path_delay $check -group_path_count 100000 -endpoint_path_count 1]}]
      foreach end $ends {
        if {[$end is_unconstrained]} continue
        set arrival [$end data_arrival_time]
        if {$direction eq "output"} {
          set value $arrival
        } elseif {$check eq "max"} {
          set value [expr {$arrival - [$end target_clk_delay] + [$end margin]}]
        } else {
          set value [expr {[$end target_clk_delay] - $arrival + [$end margin]}]
        }
        if {$worst eq "" || ($figure eq "clock_to_output_min" ? $value < $worst : $value > $worst)} {
          set worst $value
        }
      }
      set shown [expr {$worst eq "" ? "-" : [format %.3f [sta::time_sta_ui $worst]]}]
      puts $channel [format "%-14s %-20s %s" $group $figure $shown]
    }
  }
  close $channel
}

# Counts of the final database, written by the views' first session
proc read_counts {} {
  set channel [open $::env(VIEWS_LOG)/final_counts.txt]
  set counts [read $channel]
  close $channel
  return $counts
}
