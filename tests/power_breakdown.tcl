# Power of each cell at TT on the workload's activity, from a whole sign-off run's layout, TT
# parasitics and activity, with each register's power again with only its clock pin toggling, and
# the loads of each cell's outputs for tests/power_breakdown.py.

set run $::env(BREAKDOWN_RUN)
set out [open $::env(BREAKDOWN_OUT) w]

# LIBRARIES AND LAYOUT
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {RVT LVT SLVT} {
    read_liberty [glob $kit/asap7sc7p5t_${group}_${vt}_TT_nldm_*]
  }
}
foreach lib [lsort [glob -nocomplain $run/power/macro*.lib]] {
  read_liberty $lib
}
read_db $::env(BREAKDOWN_ODB)
read_spef $run/parasitics/TT.spef

# ACTIVITY
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
# The run's activity file sets each pin through two setters that this tool names otherwise. Its
# densities are per second, and the command takes them per nanosecond.
namespace eval ::so {}
proc ::sta::set_power_pin_activity {pin density duty} {
  set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
}
proc ::sta::set_power_input_port_activity {port density duty} {
  set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
}
source $run/activity/activity.tcl

# POWER AS RUN
set scene [sta::cmd_scene]
set registers {}
set power [dict create]
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  if {[$inst liberty_cell] eq "NULL"} continue
  dict set power $name [sta::instance_power $inst $scene]
  if {[regexp {^(DFF|SDF|ASYNC_DFF)} [get_property $inst ref_name]]} {
    lappend registers $inst
  }
}

# CLOCK PIN ALONE
# Every pin of a register but its clock is set still, so that what remains is the clock pin's
# internal power and the leakage.
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_clock]} continue
    set_power_activity -pins $pin -density 0 -duty 0
  }
}
set clock_only [dict create]
foreach inst $registers {
  dict set clock_only [string map {\\ {}} [get_full_name $inst]] [lindex [sta::instance_power $inst $scene] 3]
}

# TABLE
puts $out "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_pin_w\tloads"
foreach db_inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$db_inst getName]]
  if {![dict exists $power $name]} continue
  set loads {}
  foreach iterm [$db_inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads "[string map {\\ {}} [[$load getInst] getName]]/[[$load getMTerm] getName]"
      }
    }
    foreach port [$net getBTerms] {
      lappend loads "port/[$port getName]"
    }
  }
  set clock_pin [expr {[dict exists $clock_only $name] ? [dict get $clock_only $name] : ""}]
  puts $out [join [list $name [[$db_inst getMaster] getName] {*}[dict get $power $name] $clock_pin [join $loads " "]] \t]
}
close $out
