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

Repaired RTL of release 1.1.3
-----------------------------

The repairs of the drop rule, the crossings' reset handshake and the marker runs changed the RTL
of ``chan_settings``, ``meas_seq``, ``apb_regs``, ``obs_capture``, ``lane`` and the new
``reset_link``, and the top's draw moved with them. In the sign-off of commit 21fe8a5 the top's
benches caught 25 of 30 and 11 of 20 in control logic, while the partition's passed both bars
(28 of 30 over all modules in the run of commit 1d2f7cb). The run of commit 1d2f7cb on this machine
(``--only mutants``, 2,128 s at ``-j 8``) drew the same mutants and read the same figures.

The testbench then got new checks in the design's own runs, each aimed at a survivor and judged
by the interface note. ``workload`` is unchanged.

=========  ==============================================  ===============  ===================================
survivor   change                                          run              check
=========  ==============================================  ===============  ===================================
16, all    APB side of the register crossing runs while    ``apb_reset``    APB resets of 0.3 to 2.0 ns with no
           its reset request waits                                          ``pclk`` edge inside, then a write
                                                                            and read back at the first edge
6, all     ``req_seen`` taken one state late               ``apb_reset``    12 writes back to back with the
                                                                            core clock at 40 ns, slower than
                                                                            ``pclk`` (the handshakes need no
                                                                            relation between the clocks)
20, all    bit 2 of partition 0's phase error stuck at 0   ``apb_reset``    chain 2's loop update across the
                                                                            APB reset checked exactly, with a
                                                                            measured phase whose bit 2 is set
94, ctrl   a write counted as waiting at every snapshot    ``loop``         chain 22's first loop step started
           without one (chain 22)                                           between its marker's snapshot and
                                                                            the snapshot's activation
101, ctrl  every start of partition 0 taken as chain 3's   ``contention``   a start of chain 7 two cycles after
                                                                            chain 3's buffer came free
=========  ==============================================  ===============  ===================================

The checks for survivors 94 and 101 aim their starts with latencies measured on the RTL (95 core
cycles from a register write's setup edge to the sequencer's request, 8,905 from the request to the
error detector's result at ``OBS_OFFSET`` 5), in windows of about 25 and 3 cycles. A change of
those latencies moves the starts out of their windows without failing the runs, and the mutants
would then survive again. The check for survivor 6 runs the core clock at 40 ns for 12 writes.

The check for survivor 101 found a fault in the RTL itself. A second start of the same chain that
took the buffer in the four cycles between the error detector's result and the partition's
judgement of it cleared the drop flag of the first result (``runs/fault_repairs.rst``). With the
repair (commit e49ba16) a start can no longer reach a buffer's flag before that buffer's result,
so survivor 101 is out of reach again, and the ``contention`` run now holds a round of the same
chain as well.

The mutant run of commit e49ba16 (the new checks and the repair; an uncommitted configuration
with ``patience = 10``, otherwise that of ``signoff/txcal.toml``, 2,474 s at ``-j 6``) caught 28 of 30 over all modules, which passes, and 12 of 20 in control logic, against
the bar of 14. The survivors and why no check at the ports shows them, as read in the RTL:

- 3, ``lane_delay``: the reset write of ``line_mark`` stuck at 1 is overridden by the shift write
  of the same process whenever reset is off.
- 8, ``corr_err``: the extra shift step while finishing writes ``shifted_x``, ``shifted_y``,
  ``angle`` and ``remainder``, which the next measurement's first steps rewrite before any read.
- 90, ``apb_regs``: the request's address and data are read by the core when the request arrives
  and by the APB side when it is acknowledged, both before the transfer can complete, and APB3
  holds them stable until then.
- 92, ``obs_capture``: a start clears the sample index, and every capture reloads the stamp at its
  first sample taken without a start.
- 95, ``ref_capture``: each odd write reads the even sample taken at the even take before it, and
  the extra load at an odd take is overwritten before it is used.
- 100, ``meas_seq``: a capture in flight with the crossing held is abandoned in the same cycle, so
  a done taken then finds no capture to finish.
- 102, ``corr_err``: the peak is the lowest lag of the largest power, so the denominator is at
  least 1 whenever the edge check has passed (the same argument as the coverage exclusion).
- 103, ``meas_seq``: the error detector latches ``err_buffer`` only at its start, and the held
  buffer index does not change between the end of a correlation and that start.
- 104, ``txcal_chan``: the top's ``cfg_valid`` is cleared by the core reset one cycle before the
  partition's, so partition 3's register loads 0 in reset either way.

The sign-off tool replaces a survivor that a proof shows to change no output. At the top each
such proof is a flattened design of about 370,000 cells, and every proof log of both runs is
empty: each proof ends at its 20 s processor limit, which stayed at 20 s with ``patience = 10``.
So no survivor of the top is ever replaced, and the control bar counts every one of them against
the bench. Reading the proof's own netlist of the top (``proof.blif`` of that run, 1,334,323 AND
nodes and 73,714 latches) and hashing it took 24.5 s of processor time alone in ``yosys-abc``, so
at this size the proof ends before its input is read. An attempt to prove survivor 95 equivalent with the project's equivalence tool (the
mutated RTL synthesized, against the reference of the unchanged RTL) ended inconclusive after
5 minutes, since the tool asks for the resets to be named and found no relation for 726
registers of the independently synthesized netlist. A second attempt took survivor 103 alone
with the partitions and SRAMs cut out: both versions of the top's RTL read with Yosys, clocks made
ordinary inputs (``clk2fflogic``, so that the three asynchronous clocks and the clock gates are
modelled), joined into one miter from zero start (30,360 latches, 268,496 AND nodes). ABC's
``dprove`` and ``&scorr`` with ``dprove`` found no difference in the first 19 cycles, and none of
the three engines (with ``pdr``) proved the miter in 8 to 25 minutes before they were stopped, so
the attempt is inconclusive.
The miss stands in ``signoff/pending``.

Own proofs of the top's survivors
---------------------------------

The sign-off tool cannot replace a survivor of the top, so its control bar counts survivors that no
input reaches against the benches. ``make mutant-proofs`` (``tests/mutant_proof.sh``) stands in
for that part of the check. Each case in ``tests/cases/mutants`` is one survivor, written as a patch
of the RTL that makes the tool's change in the named register's logic alone, with the instances of
the top that hold it and the expected verdict. The script reads the top with the partitions cut
out, moves those instances into one unit whose other connections become its ports, turns the SRAMs
into ports as well, so that both copies share their read data, and builds a miter of the unit
before and after the change. Every register starts at zero, as in the tool's proof, and every
clock is an input, so the clocks may run in any order. ABC's ``dprove`` then decides the miter. The
unit's inputs are free, which covers whatever the rest of the top can drive into them, so a unit
proved equal changes nothing at the top's ports. A survivor that shows only under the top's real
behaviour at the unit's ports stays unproved.

Run on this machine with the RTL of commit 9a1176a (four jobs, 3 minutes 59 seconds in all, beside
the top's layout):

==========  ==============================  ========================  ==========  =========
survivor    change                          unit                      verdict     seconds
==========  ==============================  ========================  ==========  =========
92          ``first_stamp`` loaded also at  ``u_obs_capture``         equal       98
            a start
95          ``even_sample`` loaded at every ``u_ref_capture``         equal       231
            take
100         ``done_event`` without          ``u_meas_seq``            equal       6
            ``link_run``
107         ``ref_finished`` never set      ``u_meas_seq``            differ      0
            (caught by the benches)
==========  ==============================  ========================  ==========  =========

Survivor 107 is the case that must fail: the proof finds the difference at frame 9. With its
expected verdict set to equal, the script fails (exit 1). The miters have 2,311 to 3,006 registers
once the clocks are inputs, before ABC reduces them.

Two survivors stay open in ``tests/cases/mutants/open`` (``make mutant-proofs-open``, which fails):

- 103, ``err_buffer`` loaded in every cycle but the end of a correlation. With ``u_meas_seq`` and
  ``u_corr_err`` as the unit the miter differs at frame 1,301, where the free ``corr_done`` ends a
  correlation in the cycle after its start, before ``corr_buffer_held`` has reached
  ``err_buffer``. The correlator never does that, but with ``u_corr`` in the unit (15,820
  registers) the proof was undecided after 20 minutes.
- 102, the ``denominator != 0`` term stuck at 1. It rests on the peak search's arithmetic over 64-bit
  powers, and the proof of ``u_corr_err`` stopped undecided after 20 time frames.

Survivors 90 (``req_addr`` loaded in every ``pclk`` cycle), 101 (a start of partition 0 taken as
chain 3's) and 104 (partition 3's ``cfg_valid_q`` without its reset) were not tried. Each shows at
its unit's ports: 90 under an APB master that changes the address during a transfer, which APB3
forbids, and 101 and 104 only with the partition and the top's sequencer or reset pipeline
together, which is not a unit of instances of the top. The figure that stands in for the control
bar is therefore 12 caught and 3 proved of 20, or 15, against the bar of 14.

Release 1.1.4
-------------

The clean ``make signoff`` of commit 9bb913e drew the top's mutants again on the RTL with the
repaired ``reset_link``. The control draw and its eight survivors are unchanged (12 of 20). The
draw over all modules gave 27 of 30 (limit 26): survivor 20 is now ``u_capture_link_obs.again``
stuck at 0 in ``request | !rst_n | again``, so that a second short observation reset during the end
of the first one's handshake never raises its request and the core side never sees it. No run
sent such a reset. The run ``reset_twice`` now ends with 40 rounds of two short observation resets
around a ``MEAS_START`` (commit 27ef8e4). With the same change made to the observation side's
handshake alone, in a scratch copy, it fails with 5 errors, all in the new rounds, such as::

  ERROR at 37278.100 ns: MEAS_STATUS 0x00020501 after MEAS_START = 9 completed 1.75 ns before the
  end of a 0.64 ns observation reset, 7.00 ns after a 1.59 ns one, expected chain 9 refused (code 5)
  or abandoned (code 13) and no capture

Only 3 of the 40 rounds reach the window at the run's clock phases. A run of the sign-off tool's
mutant check alone on commit e721a3a (``--only mutants``, ``-j 10``) caught survivor 20 with
``reset_twice`` and read 28 of 30 over all modules and 12 of 20 in control logic, the same eight
control survivors. The tool notes that the design's own bench alone catches 27 of 30, since the
extra bench does not count at a release. ``make mutant-proofs`` in the same ``make signoff`` proved survivors 92, 95 and 100
equal in 124, 215 and 5 s and found the caught mutant 107 different.
