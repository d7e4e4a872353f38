set block [ord::get_db_block]
set db [ord::get_db]
set scan_en_net [[$block findBTerm scan_en] getNet]
if { $scan_en_net eq "NULL" } { utl::error FLW 900 "scan_en drives nothing" }

# SCAN SWAP
# DFFHQNxN becomes SDFHxN and DFFLQNxN becomes SDFLxN, same drive and threshold. Both have only
# the inverted output QN, so the function holds and only the shift path inverts at each stage.
# The kit has no scan flop with an asynchronous reset; such flops are left to the reset
# synchronizers, which are not scanned.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> edge drive threshold] } {
    if { [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master] && ![string match SDF* $master] } { lappend kept "[$inst getName] $master" }
    continue
  }
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_$threshold] "${name}_scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if { $net ne "NULL" } { [$scan_inst findITerm $pin] connect $net }
  }

  # Each flop shifts from its own output until the chains are stitched by location.
  set output [[$scan_inst findITerm QN] getNet]
  if { $output eq "NULL" } {
    set output [odb::dbNet_create $block "${name}_qn"]
    [$scan_inst findITerm QN] connect $output
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  [$scan_inst findITerm SI] connect $output
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
utl::info FLW 901 "scan: $swapped flops swapped to scan flops, [llength $kept] other sequential cells kept"
foreach line $kept { utl::info FLW 902 "scan: not scanned $line" }
