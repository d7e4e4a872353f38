Mutants
=======

The sign-off tool's mutant check draws 30 mutants over all modules and 20 more in control logic
at each level, and the benches must catch 85% and 70% of them. The first run at the top, on the
bench as first written, caught 25 of 30 and 11 of 20 and failed both bars. Its survivors showed
checks that were too loose: counters and set points were not read back exactly, the loop flags of
chains outside the measured ones were never looked at, and no dropped result crossed two chains of
one partition.

The bench now reads the result counters exactly around every measurement, writes distinct set
points to every chain and reads them back, compares every chain's loop flags and update count with
its own record, drops a result in one chain while another chain of the same partition is
measured, steps the frequency integrator with exact checks of the shadow copy, resets the core for
a few cycles while a marker run is in the lanes, and checks the order of refusals. The runs also
became shorter (27.7 s of processor time against 54 s, in the sign-off tool).

==============  ===============  ==============  ===============  ==============
level           all, before      all, after      control, before  control, after
==============  ===============  ==============  ===============  ==============
``txcal``       25 of 30         26 of 30        11 of 20         15 of 20
``txcal_chan``  25 of 30         29 of 30        18 of 20         18 of 20
==============  ===============  ==============  ===============  ==============

The remaining survivors, as read in the RTL:

- ``lane_delay``: the reset write of ``line_mark`` stuck at 1 is overridden by the shift write of
  the same process whenever reset is off.
- ``apb_regs``: ``req_seen`` then catches up one state later, and no new request can arrive
  before the core side is idle again at the specified clocks.
- ``corr_err``: one more shift step while finishing overwrites values that nothing reads, the
  ``denominator != 0`` term is a guard that the peak rule makes true, and the chain register is
  latched at the start.
- ``txcal_chan``: ``scan_en`` stuck at 0 in a clock gate's test enable shows only in test mode.
- ``obs_capture``: the start stamp differs only if a start arrives while a capture waits, which
  the sequencer never sends.
- ``ref_capture``: the extra odd write lands on the same edge that reads the old value.
- ``txcal_chan``: the reset of partition 3's ``cfg_valid`` register is lost, but the top never
  raises ``cfg_valid`` while a partition is in reset.
- In the partition: a Booth "negative zero" digit whose correction comes from the same flag, fraction
  powers rewritten more often with the same value, and stale live flags that leave the line before
  any setting can be written.

The top's count of 26 of 30 is exactly at the bar, with all four survivors of that draw equivalent
or visible only through the test pin. A later draw that finds one more live survivor fails it.
