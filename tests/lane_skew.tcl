# An old report must not outlive a session that fails, so it goes first.
set report_name lane_skew_[file tail $::env(LEVEL_BUILD)]_$::env(CORNER)
foreach suffix {txt csv} {
  file delete [file dirname $::env(LEVEL_BUILD)]/checks/$report_name.$suffix
}
source [file join [file dirname [info script]] load_level.tcl]

if {$mode ne "func"} {
  error "the lane window is a functional target"
}
set key [expr {$level eq "txcal" ? "lane_skew" : "lane_skew_chan"}]

# WINDOW AT THE PINS
# Every lane register launches on each rising edge of clk, and the divider makes the rising edge of
# the lane clock at one core edge and the falling edge at the next. The SDC's multicycle paths pair
# each lane clock edge with the data launched at the same core edge. The output delays are set to 0
# and the lane clocks' uncertainty to 0 here, so a setup slack is minus the late skew and a hold
# slack is the early skew, with derates and common-path credit as sign-off counts them.
set lane_clocks [lsort -dictionary [lmap clock [get_clocks tx*_clk] {get_name $clock}]]
if {![llength $lane_clocks]} {
  error "no lane clock"
}
set_clock_uncertainty -setup 0 [get_clocks tx*_clk]
set_clock_uncertainty -hold 0 [get_clocks tx*_clk]
set half_period [expr {[sta::time_sta_ui [[get_clocks clk] period]] / 2.0}]

set rows {}
foreach edge {rise fall} {
  foreach clock $lane_clocks {
    set lane [string range $clock 2 end-4]
    set lane_ports [get_ports "tx${lane}_data* tx${lane}_slot"]
    unset_output_delay $lane_ports
    if {$edge eq "rise"} {
      set_output_delay -clock $clock 0 $lane_ports
    } else {
      set_output_delay -clock $clock -clock_fall 0 $lane_ports
    }
  }

  foreach clock $lane_clocks {
    set lane [string range $clock 2 end-4]
    set early {}
    set late {}
    foreach port [get_ports "tx${lane}_data* tx${lane}_slot"] {
      foreach transition {rise fall} {
        set bit "[get_full_name $port] $transition"
        set setup [get_property $port slack_max_$transition]
        set hold [get_property $port slack_min_$transition]
        if {![string is double -strict $setup] || ![string is double -strict $hold]
            || abs($setup) > 1e6 || abs($hold) > 1e6} {
          error "no lane window check at $bit against the $edge edge of $clock"
        }
        if {$early eq "" || $hold < [lindex $early 0]} {
          set early [list $hold $bit]
        }
        if {$late eq "" || -$setup > [lindex $late 0]} {
          set late [list [expr {-$setup}] $bit]
        }
      }
    }
    lappend rows [list $lane $edge {*}$early {*}$late]
  }
}

# TABLES
set lines [list "Lane bit-to-clock skew of $level at $corner, routed and extracted, 5% derates" \
  "skew: arrival of a bit at its port minus arrival of the same edge of the lane clock at its port," \
  "early data against late clock and late data against early clock, with common-path credit" \
  "edge: the lane clock edge, against the data launched at the same core clock edge" \
  "uncertainty is not subtracted: the limit is the specification's 40 ps at the pins" "" \
  [format "%-4s %-6s %-4s %9s  %-20s %9s  %s" lane corner edge "early ps" bit "late ps" bit]]
set csv [list "lane,corner,edge,early_ps,early_bit,late_ps,late_bit"]
set figures {}
foreach row [lsort -index 0 -integer $rows] {
  lassign $row lane edge early early_bit late late_bit
  lappend lines [format "%-4s %-6s %-4s %9s  %-20s %9s  %s" $lane $corner $edge [ps $early] $early_bit [ps $late] $late_bit]
  lappend csv [join [list $lane $corner $edge [ps $early] $early_bit [ps $late] $late_bit] ,]

  # A lane clock edge paired with data of another core edge shows as about a core period of skew,
  # early after late. Its figures are then left unread, so the check fails.
  set paired [expr {$early <= $late && abs($early) < $half_period && abs($late) < $half_period}]
  if {!$paired} {
    lappend lines "lane $lane, $edge edge: launch and lane clock edge are not at one core edge"
  }
  lappend figures [figure $key tx${lane}_${corner}_${edge}_early_ps [expr {$paired ? $early : "none"}] >= -40]
  lappend figures [figure $key tx${lane}_${corner}_${edge}_late_ps [expr {$paired ? $late : "none"}] <= 40]
}
lappend lines "" {*}$figures

set out [open $checks/$report_name.txt w]
puts $out [join $lines \n]
close $out
set out [open $checks/$report_name.csv w]
puts $out [join $csv \n]
close $out
puts [join $lines \n]
