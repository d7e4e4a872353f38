# lane_slack REPORT SIDES: appends to REPORT the worst slack of the paths that end at a lane port
# and that of every other path, one line each for every side (max, min)
proc lane_slack { report sides } {
  # Lane paths go to a group of their own, so that each group's worst path lies on one side. The
  # group is set after the session's other reports, which keep one group per clock.
  set lane_ports [get_ports tx*]
  group_path -name lane_window -to $lane_ports
  set lane_names {}
  foreach port $lane_ports {
    dict set lane_names [get_full_name $port] 1
  }

  set out [open $report a]
  foreach side $sides {
    set worst [dict create lane_window none other_paths none]
    set endpoint [dict create lane_window - other_paths -]
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set pin [get_full_name [$path_end pin]]
      set group [expr { [dict exists $lane_names $pin] ? "lane_window" : "other_paths" }]
      set slack [sta::time_sta_ui [$path_end slack]]
      set old [dict get $worst $group]
      if { $old eq "none" || $slack < $old } {
        dict set worst $group $slack
        dict set endpoint $group $pin
      }
    }

    # A side with no path is written as none, which the checks refuse.
    foreach group {lane_window other_paths} {
      set slack [dict get $worst $group]
      if { $slack ne "none" } {
        set slack [format %.1f $slack]
      }
      puts $out "$group worst slack $side $slack [dict get $endpoint $group]"
    }
  }
  close $out
}
