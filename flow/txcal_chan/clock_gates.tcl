# WIDE CLOCK GATES
# The settings' shadow registers of a chain sit beside the lane stages that take them, so the
# registers behind one of their clock gates span up to 147 um of the core's 186 um height. The
# builder gives such a gate a subtree of long wires of its own, whose registers came out of
# routing up to 37 ps after the mean of all registers. A gate whose registers span more than half
# the core's height takes its clock from one level higher, the input of the buffer that fed it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set wide [expr {([$core yMax] - [$core yMin]) / 2}]

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Span of the registers below a gate, through its buffers
proc register_span {gate} {
  set nets [list [[$gate findITerm GCLK] getNet]]
  set xs {}
  set ys {}
  while {[llength $nets]} {
    set below {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend below [[$inst findITerm Y] getNet]
        } else {
          lassign [$inst getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    set nets $below
  }
  if {![llength $xs]} {
    return 0
  }
  expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set moved 0
foreach gate $gates {
  if {[register_span $gate] <= $wide} {
    continue
  }
  set clock_pin [$gate findITerm CLK]
  set feed [clock_driver [$clock_pin getNet]]
  if {$feed eq ""} {
    continue
  }
  set buffer [$feed getInst]
  if {![string match BUF* [[$buffer getMaster] getName]] || [$buffer isDoNotTouch]} {
    continue
  }
  set lower [$feed getNet]
  $clock_pin disconnect
  $clock_pin connect [[$buffer findITerm A] getNet]
  incr moved
  if {[llength [$lower getITerms]] == 1} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $lower
  }
}
utl::info FLW 923 "clock gates: $moved of [llength $gates] moved one level up, their registers spanning over [expr {$wide / double([$block getDbUnitsPerMicron])}] um"
