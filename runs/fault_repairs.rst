Fault repairs of release 1.1.3
==============================

Release 1.1.2 (design files of commit 83ffda5) lost or misapplied settings in five cases, each
legal at the ports by the interface note, and its top flow relaxed the hold of the core-clock scan
outputs that it meant to tighten. This record gives the testbench run that shows each case, what
it printed on the RTL of commit 83ffda5 and on the repaired RTL of commit 9433525, the cause and
the fix. The sign-off bench holds twelve runs at most, so the five runs are an extra bench of each
level's sign-off configuration (``[[extra_bench]]``), the partition's with the three that exercise
its logic. ``tests/bench.sh BUILD RUN ...`` runs any of them alone.

Runs
----

Both columns are ``tests/bench.sh`` with the testbench of commit 9433525. The runs on commit
83ffda5's RTL were built from that commit's ``rtl/`` and file list.

=====================  ==============================================  ================  ================
case                   run                                             83ffda5           9433525
=====================  ==============================================  ================  ================
two measurements of    ``drop_inflight``                               FAIL, 35 errors   PASS, 3.5 s
one chain in flight
write not yet active   ``drop_unapplied``                              FAIL, 22 errors   PASS, 2.1 s
at the start
APB reset right after  ``apb_reset_commit``                            FAIL, 104 errors  PASS, 2.6 s
a completed write
short core reset       ``core_reset_short``                            FAIL, 980 errors  PASS, 2.8 s
after a write
chain muted with       ``muted_chain``                                 FAIL, 134 errors  PASS, 1.6 s
valid low
=====================  ==============================================  ================  ================

On commit 83ffda5 every run, the twelve of the design's list included, also fails the lane
monitor's quiet window, because the first word after alignment now comes one symbol start later.
The messages that show each fault:

::

  drop_inflight     ERROR at 17618.100 ns: LOOP.dropped of chain 5 after the first of two results in
                    flight, DELAY written after its start, with markers running is 0x0, expected 0x1
  drop_unapplied    ERROR at 24268.100 ns: LOOP.dropped of chain 13 after a result started while its
                    written DELAY was not yet active is 0x0, expected 0x1
  apb_reset_commit  ERROR at 578.100 ns: SET_DELAY of chain 3 reads 0x00000000 after an APB reset
                    0.001 ns after the completing pclk edge of its write of 0x00031a2b: the
                    completed write was lost (33 such messages in 96 writes)
  core_reset_short  ERROR at 808.100 ns: OBS_OFFSET after OBS_OFFSET = 0x55 and a 0.60 ns core reset
                    0.00 ns after it completed is 0x55, expected 0x0
                    ERROR at 1748.100 ns: MEAS_STATUS after MEAS_START = 7 and a 1.52 ns core reset
                    1.44 ns after it completed is 0x70400, expected 0x0
  muted_chain       ERROR at 7858.100 ns: misaligned runs counted on lane 0 in 3,000 cycles with its
                    chain 0 muted, slot high on its symbol starts is 0x1, expected 0x0

Causes and fixes
----------------

Drop rule. ``chan_settings`` kept one flag per chain, set by a software write or a differing
activation and cleared by any start, so a second start of the chain cleared what a write between
the two starts had set, and a write made before a start and not yet active was never judged. The
measurement bus now carries the capture buffer (partition input ``meas_buffer``) with each start
and result, the partition keeps one flag per chain and buffer, and a start sets its flag when the
shadow copy holds a software write that is not yet active. The sequencer used to free a buffer
when its correlation ended, while the error detector still worked on it, so a third start could
take the buffer of a result still to come. A buffer is now free only when the error detector has
finished with it, and a start in that window with the other buffer busy is refused with code 5.

Register crossing resets. The core side followed the asynchronously asserted APB reset within two
core cycles and cleared a commit sent at the completing ``pclk`` edge before taking it. After a
short core reset the core side left reset after a fixed 32 cycles while the APB side still held
the last write's toggles, and took them as a new request and commit. Each crossing (register,
capture) now runs a four-phase reset handshake, one ``reset_link`` on each side: a side clears its
crossing registers only while it sees the other side's request or acknowledge, freezes them while
its own request waits, and the core acts on the APB side's request four cycles after its
synchronizer, so a commit sent before ``presetn`` fell is applied whatever the clock ratio.

Marker runs. A sample with valid low split a symbol start into two runs, and the second realigned
the lane. The chain count is now set only by the fourth sample of a run of four or more marked
samples, which is chain 3, so a shorter run leaves the numbering alone. The top's reference tap
counts the same way.

Scan-output hold in the top's flow
----------------------------------

``flow/txcal/port_hold.sdc`` set a minimum output delay of +45 ps at the core-clock scan outputs
to ask the flow's hold repair for margin there, but an output's hold check adds the minimum
output delay to the arrival, so it gave the repair 45 ps more slack. It is now -45 ps. Commit
9a80269 (release 1.1.2's design with this change alone) was routed at the top: the flat hold at
FF read +4.18 ps in both modes, on the partitions' own delay-line scan path, against +3.4 ps in
release 1.1.2, and the top's SLVT share rose from 17.29% to 20.52%.

Placement repair of the partition
---------------------------------

With the new pin the partition's placement repair stopped with the core clock at -70.6 ps after
placement (``g_lane[1].u_lane.u_farrow.g_rail[0].p2_top_f4[29]``, 806 failing endpoints before
repair against 201 on release 1.1.2's netlist): it took the lane ports, whose -83 ps is only the
missing forwarded clock latency, for its worst endpoints and gave up on the rest. The placement
repair now sees the lane window widened at both levels, as the top's repairs already did, and
the core clock read +12.8 ps after placement and +11.9 ps in the routed final report (hold
+2.7 ps), on commit 3dfed8b.

Detailed placement of the top
-----------------------------

The first clean run of the repaired design (commit 9433525) stopped in the top's detailed
placement (DPL-0036): the placement repair had put a 2.05 um inverter (CKINVDCx20) into the 3.8 um
column of a reference capture macro's pin registers, where the legalizer found no gap. A cell
wider than half its fenced column now stays out of the column's group (commit 21fe8a5), and the
top then placed and routed with 0 router markers.

A buffer taken again before its result was judged
-------------------------------------------------

A check written for a surviving mutant found a sixth case of the first fault. The sequencer freed
a capture buffer with the error detector's result, and the result then passes the partition's
loop filter before it reads the buffer's drop flag, four cycles more than a start on the same bus
takes to reach that flag. A second ``MEAS_START`` of the same chain whose request came in those
cycles took the buffer, and its start cleared the flag that a software write during the first
capture had set, so the first result was applied. The sequencer now holds a buffer for 8 cycles
after its result (commit e49ba16), and the interface note says so under Measurement.

The ``contention`` run shows it: chain 3 is written during its capture and started again 2 cycles
after the error detector's result. ``tests/bench_case.sh`` with
``tests/cases/meas_seq_free_at_result.patch`` (the sequencer of commit 0c3140d) printed::

  test=contention: ERROR at 39858.100 ns: LOOP.dropped of chain 3 after a result written during
  its capture, whose buffer a start of chain 3 took again is 0x0, expected 0x1

with 6 errors in all (the update count 0x1, ``PHASE`` 0xded2 for 0x2d00, and the second result
dropped). The run passes with the sequencer of commit e49ba16. The top was laid out again for this change
alone; the partition's layout is unchanged (its DEF is identical).

Lane start with chain 0 muted, and a gap in the correlator's busy bit
---------------------------------------------------------------------

Two more faults were found at the ports in the RTL of commit 52d29f4, both legal input by the
interface note. The first came with the marker-run repair, the second was already in release
1.1.2.

A lane aligned by a full symbol start whose chain 0 was then sent with valid low never started.
``lane_tx`` started its output registers and the clock divider on the first output that carried
chain 0's marker, the aligning run takes no snapshot and so carries no marker, and a muted chain's
markers are ignored. ``tx<k>_clk`` stayed low and the data zero while chains 1 to 3 ran, in
training too. ``lane_tx`` now remembers that a marker of any chain has reached the output since
the core reset, and starts with the first chain 0 output from then on (commit d6b72c6, written
as a set in a branch in commit cb86a2d). With chain 0 live its own marker comes first, so the
start is unchanged.

Bit 1 of ``MEAS_STATUS`` read 0 for one core cycle at the end of each correlation, because the
sequencer clears ``correlating`` as it pulses ``err_start`` and the error detector's ``busy``
rises a cycle later, and for one cycle at the result, before the last code is written. A poll
that hit either cycle took the previous measurement's code, chain, ``MEAS_DELAY`` and
``MEAS_PHASE`` as the result. ``correlator_busy`` now holds through ``err_start`` and
``err_result``, and the abandon term ``in_flight`` through ``err_start`` (commit bb31c93).

Both columns are ``tests/bench.sh`` with the testbench of commit 9545d88; the first column was
built from the RTL and file list of commit 52d29f4.

=====================  ==============================================  ================  ================
case                   run                                             52d29f4           9545d88
=====================  ==============================================  ================  ================
chain 0 muted after    ``muted_start``                                 FAIL, 22 errors   PASS, 1.1 s
alignment              ``muted_chain`` (its chain 0 part)              FAIL, 7 errors    PASS, 3.9 s
idle read before the   ``status_poll``                                 FAIL, 11 errors   PASS, 10.0 s
result
=====================  ==============================================  ================  ================

::

  muted_start  ERROR at 1903.146 ns: lane 0: no first word after the core reset by cycle 2806,
               expected one at cycle 2802 (chain 0's first output from that of the first marker
               after the aligning run, of lane chain 1, input at cycle 2777)
  status_poll  ERROR at 1090118.100 ns: last chain in MEAS_STATUS at the first read with bits 1:0
               low, chain 13, poll shifted by 2 core cycles is 0x16, expected 0xd

``status_poll`` runs the core clock at 40 ns, four ``pclk`` periods, and shifts the start of its
back-to-back reads by one core cycle in each of six measurements, so that together they read
every core cycle. On commit 52d29f4 it hits the gap at the end of the correlation.

Starting utilization and the partition's ECO
--------------------------------------------

Written as an OR of the flag and the marker, the new ``lane_tx`` made the partition synthesize to
70,411 cells and a starting utilization of 69.25%, outside the frozen 68% +- 1, although only two
registers were added: the mapping of the adders moved. Set by the marker in a branch, the same
logic gives 69,547 cells and 68.94% (69,471 and 68.89% on commit 52d29f4).

The partition laid out from that netlist missed in three places that its flow's repair did not
mend. Its sign-off (``--only slack``) read hold at FF -0.2 ps on ``cfg_write_q``, and the repair
on the routed layout undid each of its rounds, since rerouting lost more hold elsewhere (-8.2 and
-12.2 ps); aiming it at 8 ps of hold and 6 ps of setup did the same. The block's flat timing
read hold at FF -7.7, -1.8 and +0.2 ps on three Farrow sum registers of lane 1 in every partition
(``g_rail[0].b3_f3[1..3]``, launched and captured from separate branches of the partition's tree),
and setup at SS -0.8 ps in partition 1 from the NCO's quadrant register, which drives 20 loads.
The routed ECO now sources ``flow/txcal_chan/eco_edits.tcl``, which puts a BUFx2 in front of each
of those four D pins, makes the quadrant register SDFHx4 and routes the changed nets. Tried on
the routed partition with the top unchanged:

=============================  =========  =========
figure                         before     after
=============================  =========  =========
partition hold, sign-off FF    -0.2 ps    +1.56 ps
partition setup, sign-off SS   +3.5 ps    +3.5 ps
flat setup, func SS            -0.8 ps    +0.7 ps
flat hold, func SS             +1.9 ps    +1.9 ps
flat hold, func FF             -7.7 ps    +2.3 ps
=============================  =========  =========

A second reset during the end of the handshake
----------------------------------------------

The review of the reset handshake (design review, row H4) asked for a run with a second short reset
of one domain while the first reset's acknowledge is still seen. The new run ``reset_twice`` of the
top's extra bench sweeps such a second pulse: 24 rounds for the core reset (4 to 89 ns after the
first, ten of them inside the window, after ``OBS_OFFSET`` and ``MEAS_START`` writes), 24 for the
APB reset (16 to 64 ns after the first, after a completed write), and six rounds of an access at
the first ``pclk`` edge after both resets released together.

On the RTL of commit 5758d6f (the design files of release 1.1.3) four APB rounds lost the access.
``reset_link`` keeps a reset that comes during the old acknowledge in ``again`` and raises its
request one edge after the acknowledge falls. In that one cycle ``run`` was high, so the APB side
sent the waiting access and cleared ``pending``, and the new handshake then cleared the request on
both sides. Nothing was left to send, and ``apb_ready`` stayed low until the next APB reset. The
core side's ``up`` pulsed for the same cycle. ``run`` and ``up`` now stay low while ``again`` is
set (commit 9a1176a). ``reset_link`` is in the top only, so the partition is unchanged.

=====================  ==============================================  ================  ================
case                   run                                             5758d6f           9a1176a
=====================  ==============================================  ================  ================
second reset during    ``reset_twice``                                 FAIL, 8 errors    PASS, 3.7 s
the end of the
handshake
=====================  ==============================================  ================  ================

::

  reset_twice  ERROR at 31198.100 ns: APB write of 0x0734 got no ready
               ERROR at 31198.100 ns: slverr of a write of SET_DELAY of chain 25 at the first pclk
               edge after a 1.03 ns APB reset 4.91 ns after a completed write and a 1.16 ns one
               34.90 ns after that is 0x1, expected 0x0

With the repair the first write after the second APB reset took 9 to 12 access cycles in all 24
rounds, and the core came up 82.6 to 172.0 ns after the second core reset. The case
``tests/cases/reset_link_again_lost.patch`` (a reset during the old acknowledge lost) fails the run
with 5 errors on the repaired RTL (``tests/bench_case.sh``), at the ``BLOCK_STATUS`` read at the
fifth ``pclk`` edge after the second release.

The run has limits. Its register checks cannot see a lost core request, since both sides' crossing
registers are already cleared inside the window, so that case shows only as ``BLOCK_STATUS``
reading the core up too early, and only for second pulses that end late in the window. A lost APB
request has no effect at the ports at all. The window in which the lost access showed is one
``pclk`` period wide, and four rounds fell in it at the run's fixed clock phases. In the six rounds
after both resets every access ended with ``apb_slverr``, so the served outcome was not reached.

Not run and open
----------------

Sign-off's ``gatesim`` check runs the design's twelve runs only (24 items), so the eight runs of
the extra bench were not run on netlists. At the top the benches catch 28 of 30 drawn mutants (limit 26) and 12 of 20
in control logic (limit 14) on the repaired RTL, and 27 of 30 and 12 of 20 in release 1.1.4. The survivors, and why no check at the ports
shows them, are in ``runs/mutants.rst``, and the miss stands in ``signoff/pending``.
The round for the buffer case aims its second start with latencies measured on the RTL (95 core
cycles from a register write's setup edge to the sequencer's request, 8,905 from the request to
the error detector's result at ``OBS_OFFSET`` 5), and only 2 cycles after the result was run, not
0, 1 or 3. A change of those latencies would move the start out of the window without failing
the run.
``status_poll`` rests on an exact ratio of four ``pclk`` periods to one core period and on six
measurements that behave alike from start to start, which the run checks; it never polls at the
real core frequency. With ``err_result`` taken out of the busy term alone it still fails (4
errors, a trial build), so both idle cycles are caught. ``muted_start`` takes the first marker
after a core reset to reach the output at zero integer delay, which holds after a reset, and
expects the training sequence to start from all ones at the lane's first word.
