# PORT BUFFERS AT THEIR PINS
# The placer draws a port's buffer towards the logic that it serves. In the partition, the
# configuration read data's buffers stood up to 128 um north of their south-edge pins, so that a
# small buffer drove the wire to the pin, and the pin's slew under the top's load was over the
# limit. Each buffer that alone joins a signal port to the logic is put on its pin here, before
# legalization takes it to the nearest free site; repair then sizes the driver of the long wire
# that now runs inside the block. Clock, dont_touch and fixed cells stay where they are.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] } { continue }
  set iterms [$net getITerms]
  if { [llength $iterms] != 1 } { continue }
  set inst [[lindex $iterms 0] getInst]
  if { [$inst isDoNotTouch] || [$inst isFixed] } { continue }
  if { ![string match BUF* [[$inst getMaster] getName]] } { continue }
  set pin [$bterm getBBox]
  set master [$inst getMaster]
  set x [expr { ([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2 }]
  set y [expr { ([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2 }]
  set x [expr { max([$core xMin], min($x, [$core xMax] - [$master getWidth])) }]
  set y [expr { max([$core yMin], min($y, [$core yMax] - [$master getHeight])) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
puts "port buffers put on their pins: $moved"
if { $moved == 0 } { utl::error FLW 960 "no port buffer found to put on its pin" }
