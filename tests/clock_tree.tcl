# An old report must not outlive a session that fails, so it goes first.
set report_file [file dirname $::env(LEVEL_BUILD)]/checks/clock_tree_[file tail $::env(LEVEL_BUILD)].txt
file delete $report_file
source [file join [file dirname [info script]] load_level.tcl]

if {$corner ne "SS" || $mode ne "func"} {
  error "insertion delay and skew are targets at SS in the functional mode"
}

# REGISTER CLOCK ARRIVALS
# Late arrival of the active edge of clk at each register's clock pin, counted from clk at the
# level's own clock pin. The SRAMs' clock pins are a group of their own.
lassign [lmap time [[get_clocks clk] waveform] {sta::time_sta_ui $time}] rise_time fall_time
set half_period [expr {$fall_time - $rise_time}]
set arrivals {}
foreach edge {rise fall} {
  set offset [expr {$edge eq "rise" ? 0 : $half_period}]
  foreach pin [all_registers -${edge}_clock clk -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set arrival [get_property $pin arrival_max_$edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "clk does not reach $name"
    }
    set arrival [expr {$arrival - $offset}]
    if {[string match fake* $cell]} {
      set group "SRAM clock pins"
    } elseif {[regexp {^(u_chan\d+)/} $name -> copy]} {
      set group "$copy registers"
    } elseif {$level eq "txcal"} {
      set group "top registers"
    } else {
      set group "registers"
    }
    dict lappend arrivals $group $arrival
    if {$group eq "SRAM clock pins"} {
      continue
    }
    if {$level eq "txcal"} {
      dict lappend arrivals "all registers" $arrival
    }
    if {![info exists latest] || $arrival > [lindex $latest 0]} {
      set latest [list $arrival $name]
    }
  }
}
if {![info exists latest]} {
  error "no register clocked by clk"
}

# Skew is the latest minus the earliest arrival within a group.
set lines [list "Clock tree of $level at SS, routed and extracted, 5% derates" \
  "arrival: late arrival of clk at a register's clock pin, from clk at the level's clock pin" \
  "skew: latest minus earliest arrival within the group, both late arrivals" "" \
  [format "%-18s %6s %8s %8s %8s %8s" group pins "min ps" "mean ps" "max ps" "skew ps"]]
foreach group [lsort [dict keys $arrivals]] {
  set values [dict get $arrivals $group]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set skew($group) [expr {$high - $low}]
  lappend lines [format "%-18s %6d %8s %8s %8s %8s" $group [llength $values] [ps $low] [ps $mean] [ps $high] [ps $skew($group)]]
}
lappend lines "latest register: [lindex $latest 1] at [ps [lindex $latest 0]] ps"

# FORWARDED CLOCKS
# Latency of each edge of a lane clock at its port, which is also clk's insertion to that port.
lappend lines "" [format "%-8s %9s %9s" port "rise ps" "fall ps"]
set forwarded {}
foreach clock [lsort [lmap clock [get_clocks tx*_clk] {get_name $clock}]] {
  lassign [lmap time [[get_clocks $clock] waveform] {sta::time_sta_ui $time}] rise_time fall_time
  set port_pin [sta::find_pin $clock]
  set rise [get_property $port_pin arrival_max_rise]
  set fall [get_property $port_pin arrival_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall] || max(abs($rise), abs($fall)) > 1e6} {
    error "no arrival of $clock at its port"
  }
  set rise [expr {$rise - $rise_time}]
  set fall [expr {$fall - $fall_time}]
  dict set forwarded $clock [expr {max($rise, $fall)}]
  lappend lines [format "%-8s %9s %9s" $clock [ps $rise] [ps $fall]]
}
if {![dict size $forwarded]} {
  error "no forwarded clock"
}

# FIGURES
# The partition holds its own skew. Insertion is a target of the whole block only, so the
# partition's insertion is reported against its share in the plan and not judged.
lappend lines ""
if {$level eq "txcal_chan"} {
  lappend lines "partition insertion [ps [lindex $latest 0]] ps, plan budget 310 ps (not judged here)"
  lappend lines [figure clock_skew_chan skew_ps $skew(registers) <= 60]
} else {
  lappend lines [figure clock_insertion_core latest_ps [lindex $latest 0] <= 650]
  dict for {clock latency} $forwarded {
    lappend lines [figure clock_insertion_forwarded ${clock}_ps $latency <= 765]
  }
  lappend lines [figure clock_skew_block skew_ps $skew(all registers) <= 120]
}

set out [open $report_file w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
