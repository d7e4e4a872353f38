# An old report must not outlive a session that fails, so it goes first.
set report_file [file dirname $::env(LEVEL_BUILD)]/checks/flat_$::env(MODE)_$::env(CORNER).txt
file delete $report_file
source [file join [file dirname [info script]] load_level.tcl]

set lines [list "Flat timing of $level, $mode mode, $corner corner, routed and extracted" {*}$notes ""]

# SUMMARY
# Setup is a target at SS only, hold at both corners.
set checks_here [expr {$corner eq "SS" ? {max min} : {min}}]
lappend lines [format "%-6s %10s %12s %10s" check "WNS ps" "TNS ps" failing]
foreach side $checks_here {
  set check [dict get {max setup min hold} $side]
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  set failing [sta::endpoint_violation_count $side]
  lappend lines [format "%-6s %10s %12s %10d" $check [ps $wns] [ps $tns] $failing]
  set summary($side) [list $check $wns]
}

# WORST ENDPOINTS
foreach side $checks_here {
  set check [lindex $summary($side) 0]
  lappend lines "" "worst $check endpoints" [format "%9s  %-9s %s" "slack ps" capture "startpoint -> endpoint"]
  set path_ends [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  foreach path_end [lrange $path_ends 0 9] {
    set start [get_full_name [[[$path_end path] start_path] pin]]
    set capture [$path_end target_clk]
    set capture [expr {$capture in {"" NULL} ? "-" : [get_name $capture]}]
    lappend lines [format "%9s  %-9s %s -> %s" [ps [sta::time_sta_ui [$path_end slack]]] \
      $capture $start [get_full_name [$path_end pin]]]
  }

  # worst path in full
  if {[llength $path_ends]} {
    with_output_to_variable path {
      report_checks -path_delay $side -to [[lindex $path_ends 0] pin] -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1
    }
    lappend lines "" "worst $check path" [string trim $path]
  }
}

# FIGURES
lappend lines ""
foreach side $checks_here {
  lassign $summary($side) check wns
  lappend lines [figure flat_${check}_${mode}_[string tolower $corner] wns_ps $wns >= 0]
}

set out [open $report_file w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
