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

Release 1.1
-----------

The clean ``make signoff`` of commit e1eb0d8 drew the mutants again on the changed RTL, with the
testbench unchanged (it is locked as of release 1.0).

==============  ===========  ===============
level           all          control
==============  ===========  ===============
``txcal``       26 of 30     15 of 20
``txcal_chan``  29 of 30     19 of 20
==============  ===========  ===============

The partition's draw has two survivors, a Booth digit of the fraction powers stuck at 0 (the
"negative zero" above) and a fraction power rewritten more often with the same value, and one
mutant proved equivalent. None of the partition's draw fell in the delay line's banks. The top's
survivors are those listed above (the reset write of ``line_mark``, ``req_seen``, the shift step
and the ``denominator != 0`` guard and the latched chain of ``corr_err``, the start stamp of
``obs_capture``, the odd write of ``ref_capture``, and the reset of ``cfg_valid``), and one new one:
bit 2 of partition 0's registered phase error (``meas_phase_err_q``) stuck at 0. Why the bench
misses it was not traced. It stands as a weakness of the bench, which is locked and was not
changed; the top's score of 26 of 30 is again exactly at the bar.

An earlier draw during the work, on the two-bank delay line with both banks in one array, had
two survivors in the delay line: the reset of its valid bits inverted and stuck at 0. As read in
the RTL, valid bits leave the bank before the first aligned marker run can read them, so only a marker run
within 80 cycles of a reset would show them, and the bench sends none that early.
