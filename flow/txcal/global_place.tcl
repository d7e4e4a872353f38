# SCAN STITCH
source $::env(PROJECT_ROOT)/flow/common/scan_stitch.tcl

# NET NAMES OF PORTS
# Before the stitch, timing-driven placement may put inverter pairs on a partition's scan output
# net. The stitch then joins the port to the partition's pin through a buffer of its own, and the
# old net keeps the port's name without the port. Netlists written from the layout hold a wire
# and a port of one name, which a netlist reader joins into one net with two drivers and a loop
# (sign-off's structure check found four such nets). Such a net gets a name of its own here.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set net [$block findNet $port]
  if { $net eq "NULL" || $net eq [$bterm getNet] } { continue }
  set name "[string map {[ _ ] {}} $port]_inner"
  if { [$block findNet $name] ne "NULL" } { utl::error FLW 990 "net name $name is taken" }
  $net rename $name
  incr renamed
}
utl::info FLW 991 "port net names: $renamed nets that had a port's name without the port renamed"
