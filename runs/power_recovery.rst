Power recovery
==============

Release 1.0 takes 454.0 mW at TT on the testbench's ``workload`` run, by the sign-off ``power``
check of the top: 79.0 mW in each partition and 138.0 mW in the top, SRAMs included. The goal of
release 1.1 is at most 386 mW (15% less) with every 1.0 result held. This record gives where the
power goes, ranks the causes and follows each change with its saving.

Breakdown of release 1.0
------------------------

``make power-breakdown`` reads a whole sign-off run of each level (its layout, TT parasitics and
the workload's activity, which a simulation of the routed netlist gives for every pin) and
computes every cell's power again at TT in the layout tool (``tests/power_breakdown.tcl``). Each
register is computed a second time with only its clock pin toggling, which splits its power into
clock pin and data. ``tests/power_breakdown.py`` then sums the cells by unit and kind:

- registers, clock gates and SRAMs go to the unit that their name gives;
- a clock tree cell (a buffer or inverter that drives only clock pins and other tree cells) goes
  to the units of the registers and macros below it, by their number;
- a combinational cell goes in equal shares to the units of the registers, macros and ports that
  its output reaches through other combinational cells;
- each SRAM also carries the 3 mW that the specification assumes for it, on top of what its
  Liberty view gives.

The tables below come from the whole sign-off runs on the layouts of commit ceb1207 (release 1.0),
whose totals they repeat: 79.00 mW and 137.99 mW. The partitions placed in the top are left out of
its table, since each counts with its own run.

.. include:: power_breakdown_1.0.rst

Causes, ranked
--------------

With four partitions, the block's 454.0 mW divide as follows.

====  ==========================================================  =======  ===============================
rank  cause                                                       mW       share of the block
====  ==========================================================  =======  ===============================
1     Farrow interpolators, 4 x 33.5                              134.2    30%
2     lane delay lines, 4 x 26.4                                  105.7    23%
3     SRAM clock pins, toggling every cycle (Liberty)             63.5     14%
4     NCO and rotator, 4 x 12.0                                   48.0     11%
5     SRAMs as assumed by the specification, 14 x 3 mW            42.0     9%
6     top logic (correlator, sample transport, error detector,    32.5     7%
      APB, sequencer, capture registers) and SRAM leakage
7     partition control, settings, loop, transmitter, 4 x 7.0     28.2     6%
====  ==========================================================  =======  ===============================

The delay line and the SRAM clocks are waste: they spend power on every cycle for work that is
done in a few.

- The delay line shifts all 80 stages of 33 bits on every core cycle. Each of its 6,066 registers
  costs 1.5 uW of clock pin, 1.6 uW of data and 0.75 uW of clock tree. A sample is written once and
  read at six taps of its own chain, one core cycle in four.
- The fakeram and fakeregfile views charge 1.345 pJ for each edge at each clock pin, whatever the
  enable. All 14 SRAMs get every core edge, and the register files' write ports every
  ``obs_clk`` edge, while their enables are high between 0.2% (lag store) and 19% (reference
  capture) of the cycles. With each clock pin gated by its own enable, the same activity gives
  4.0 mW in place of 63.5 mW.

The Farrow interpolators, the NCO and the rotator do useful work on every live sample, and the
workload keeps every sample live. Their registers and logic can only be made cheaper, not idle.
The 42 mW that the specification assumes for the SRAMs is fixed.

Plan
----

The two changes below are decided from the breakdown alone, and each is judged at placement and
after the clock tree with the layout tool's power report on the workload's activity, beside
timing.

1. SRAM clock gates. Each SRAM's clock pin (each port's for the register files) takes its clock
   through a clock gate enabled by the port's enable, inside the SRAM wrapper, with the test
   enable like every other gate. The read data register beside the macro loads only in the cycle
   after a read. Expected saving about 59 mW.
2. Delay line in four banks. Each bank holds one chain phase of the interleave, 20 stages of 33
   bits, and shifts only on its own phase behind one clock gate. The taps stay where they are, and
   a four-way select in front of the window picks the bank of this cycle's phase. Expected saving
   about 15 mW in each partition (clock pin and data of the bank registers to a quarter, their
   clock tree to about a quarter, against the new select), 60 mW in all.

Together they would bring the block to about 335 mW. The clock tree's leaves are sized again after
the change, since the register count on the ungated tree falls by more than a third.

First trials
------------

Both changes were written, and the testbench passed all twelve runs on each RTL with its figures
unchanged (8.000 samples a cycle, 22 cycles of latency, 4,061 correlator cycles). The trials below
were built in a build folder of their own and are not on the released branch.

====================================  ============  =================  ===========================
partition synthesis                   cells         cell area um2      start utilization
====================================  ============  =================  ===========================
release 1.0                           68,523        10,482.9           68.03%
delay line in four banks              70,862        10,824.0           70.03%, fails the 68% +- 1
delay line in two banks               69,564        10,617.4           68.82%
====================================  ============  =================  ===========================

The four-way select costs 2,339 cells and 341 um2 (the banks have as many registers as the line
had), which the frozen outline cannot take. Two banks, each holding every other cycle and shifting
on its own half of the cycles, need only a two-way select and fit. They halve, rather than
quarter, the clock and data power of the 6,066 registers.

The two-bank partition (trial N in the table of runs) routed in 14 minutes with the flow's final
report at +3.1 ps setup and +2.1 ps hold, and its lane skew met at SS and FF. Its clock tree did
not: the own check read a skew of 111.6 ps against 60 ps. The bank registers hang on four clock
gates of about 1,300 registers each, and came out early (mean 302.4 ps, earliest 286.2 ps), while
the settings' registers came out late (up to 397.8 ps), against a spread of 47.4 ps in release 1.0.
The flow's rule that moves wide clock gates one level up moved 34 of 76 gates, the bank gates among
them. The tree has to be built again around the bank gates before the change can be judged for
power.

The top with the SRAM clock gates (36 of them, with the two-bank partition's views) routed in 13
minutes. Its core clock met in the flow's final report (+13.0 ps setup), and only the lane window
through the partition's views missed (-29.5 ps setup, -30.0 ps hold, against -15.9 and -15.8 ps
on release 1.0), which the views of the two-bank partition, whose forwarded clocks come out
later, explain. Neither trial has been through the sign-off's ``power`` check yet, which is the
figure that counts.

A second partition trial (O) split each bank's registers among ten clock gates of four stages (132
registers each), so that no gate would have a deep subtree of its own. It made the tree worse: the
builder created 2,198 clock buffers (about 1,190 in release 1.0), the flow's rule moved 64 of 112
gates one level up because their registers spread over more than half the core's height, and the
first global route overflowed by 118,923 tracks (51,848 in release 1.0). The run was stopped in
global routing and the change taken back. A bank's stages are placed along the whole lane column,
next to the taps' selects, so a gate that follows the RTL's stage order cannot follow the layout.
The next attempt keeps one gate per bank and builds the tree below it.

A third partition trial (P) went back to one gate per bank and kept the bank gates at their place in
the tree (the flow now moves only gates of up to 64 registers one level up). The delay line's
registers then came out with the rest (mean 317.6 ps against 320 to 337 ps for the other units),
but the skew was still 102.8 ps, with 1,266 clock buffers. The whole tree is about 35 ps later
than in release 1.0 (insertion 387.2 ps against 310.6 ps), the ungated registers alone spread over
74 ps (284.3 to 358.0 ps, against 263 to 304 ps in release 1.0), and the settings' snapshot
registers are last (up to 387.2 ps). The builder balances each gated branch against the rest, and
a gate with 1,320 registers below it has two levels of buffers more than a leaf, so the rest of
the tree is made later to match it. The next attempt clones each bank gate after placement, one
copy for each cluster of the bank's registers as the tree builder would form them, so that a gate
stands where a leaf buffer would.

The fourth trial (Q) copied each bank gate before the tree, once for each 15 um tile of its
registers with at most 24 registers a copy (333 copies for the four bank gates), so that each copy
stands where a leaf buffer would. The skew fell to 73.6 ps (269.1 to 342.7 ps) and the insertion
to 342.7 ps, with 1,431 clock buffers. The ungated registers still spread over 54 ps (269 to
323 ps), the settings' registers are again the latest, and the flow's final report missed setup
by 24.4 ps and hold by 3.9 ps on paths between the lane control, the loop and the settings, whose
clocks now differ by more than in release 1.0.

The fourth trial's partition went through the sign-off ``power`` check on its own (``--only
power``): 74.4 mW against 79.0 mW, 4.6 mW less. The breakdown of that run puts the delay line at
19.7 mW (26.4 mW in release 1.0): its registers' clock pins fell from 9.2 to 5.2 mW and their data
from 9.6 to 5.8 mW as expected, but the 333 gate copies add 0.8 mW, the select adds 0.8 mW of
logic, and the clock tree above the copies still runs at every cycle (4.0 mW against 4.6 mW). The
rest of the tree grew with the copies (clock tree 12.0 mW in all, against 10.9 mW), so the other
units gained 1.4 mW between them. With the copies at the leaves only the leaf wires are gated; a
gate higher in the tree gates more of it, which is what the first and third trials had, at the
cost of the skew.

The top with the SRAM clock gates, built again on the fourth trial's partition (R), went through its
own ``power`` check: 77.2 mW for the top's cells and SRAMs, against 138.0 mW in release 1.0. The
SRAMs' Liberty power fell from 63.5 to 4.0 mW, as the enables' duty predicted, and the registers
beside the macros lost 1.3 mW of clock pin. That run found no whole run of the trial partition,
so it counted no partition power; with four partitions at 74.4 mW the block comes to about
375 mW, and with release 1.0's partitions to 393 mW. The flow's final report of that top missed
only the lane window through the views (-20.6 ps setup, -22.8 ps hold).

==========================================  ===========  ===========  ==========================
power at TT on the workload, sign-off       release 1.0  trials       change
==========================================  ===========  ===========  ==========================
partition (two-bank delay line, trial 4)    79.0 mW      74.4 mW      -4.6 mW
top with SRAMs (SRAM clock gates)           138.0 mW     77.2 mW      -60.8 mW
block, four partitions and the top          454.0 mW     375 mW       -79 mW (estimate, by sum)
==========================================  ===========  ===========  ==========================

The partition's clock tree was then built again from what the fourth trial left open.

- Trial S copied every gate whose registers reach beyond one 15 um tile, the settings' gates
  among them (577 copies), sized each copy for its load (ICGx2 up to 6 registers, ICGx3 up to
  14, ICGx5 above), and dropped the step after the tree that moved wide gates one level up,
  which had made the fourth trial's tree later. The registers came out 50.7 ps apart, but the
  builder now put three leaf buffers below each lane's final buffer. That split the shared clock
  path of a lane's data and clock, the common-path credit fell from 41.3 to 35.2 ps, and the
  lane window at the partition's pins missed by 3.8 ps setup and 0.9 ps hold.
- Trial T held the lane buffers' nets. The window came back to release 1.0's figures (-28.6 and
  +17.3 ps at SS), the flow's final report met (+2.7 ps setup, +3.4 ps hold), the skew was
  52.8 ps, and the sign-off ``power`` check read 73.6 mW. Its ``rtl`` check failed, though: the
  two banks in one array made one memory written on two gated clocks, which that check cannot
  map to registers, and the equivalence check of the routed netlist against the RTL ended
  undecided.
- Trial U gave each bank its own array. Read through an indexed select, the synthesis of the
  Farrow adders behind the window changed, and the start utilization rose to 69.13%, outside the
  frozen 68% +- 1; the select written as a chain of conditions gave 68.66%. Its tree, built
  again on the new netlist, left the registers 64.8 ps apart: leaves of BUFx4 with 23 registers
  took 54 ps at SS against 33 to 47 ps for BUFx8 leaves.
- Trial V kept BUFx4 out of the partition's tree. The builder made 705 buffers in place of 823,
  one level less, and the registers came out 45.7 ps apart (47.4 ps in release 1.0), with the
  lane window at -28.9 and +17.0 ps at SS and the flow's final report met.

The equivalence check of the routed partition against the RTL did not decide within its budget
on any of these layouts (also with copies of a gate allowed, a named reset or settle ticks). The
synthesized netlist is proved against the RTL in about 80 s, and the routed netlist against the
synthesized one, register by register with each copy taken as its gate, in about 10 s, so the
check now runs in these two steps (``tools/README.rst``). A copy of the routed netlist with one
AND2 made an OR2 fails the second step.

The top was then built on trial V's partition.

- Trial W, the top with every SRAM port and every read data register behind a clock gate, met
  the core clock in the flow's final report (+17.3 ps setup, +6.0 ps hold) and passed its own
  checks, and its sign-off ``power`` check read 77.4 mW. Its sign-off ``clocks`` check failed: the
  lag store's read data registers, port registers of the APB read path, hung on their gate's own
  subtree and were clocked 36.9 ps after the mean of the port registers, against 33.9 ps.
- Trial X copied each read data gate by tile, as in the partition. The registers came only 15 ps
  earlier, and the change was dropped.
- Trial Y put the read data registers back on the free clock, which gives back about 1.3 mW. The
  synthesis of the changed top moved its placement, and a BUFx4 leaf of 18 sample input registers
  took 65 ps at SS: 12 port registers came 40.7 ps after their mean. The top's tree then got the
  partition's rule of BUFx8 leaves and larger.
- Trial Z, with that rule, met the core clock in the flow's final report (+17.6 ps setup, +7.3 ps
  hold), its port registers within 27.0 ps of their mean at SS and 21.9 ps at FF (21.9 and
  16.6 ps in release 1.0), every own check of the top, and a block skew of 59.0 ps (73.3 ps in
  release 1.0). Its layout is the one that the release's clean ``make signoff`` built again.

Release 1.1
-----------

Release 1.1 holds the changes below, each committed with the line of the breakdown that is its
reason. The figures come from the clean ``make signoff`` of commit e1eb0d8 (whole sign-off runs
of both levels, ``runs/signoff_runs.rst``) and ``make power-breakdown`` on those runs.

.. include:: power_breakdown_1.1.rst

=============================================  ===========  ===========  ==========
power at TT on the workload, sign-off          release 1.0  release 1.1  change
=============================================  ===========  ===========  ==========
partition                                      79.00 mW     73.58 mW     -5.42 mW
of which the delay line                        26.43 mW     19.46 mW     -6.97 mW
top's cells and SRAMs, 42 mW assumed included  137.99 mW    78.41 mW     -59.58 mW
of which the SRAMs' Liberty power              63.52 mW     4.02 mW      -59.50 mW
block, four partitions and the top             453.99 mW    372.7 mW     -81.3 mW (-17.9%)
=============================================  ===========  ===========  ==========

=============================================================  ===============  ============
change                                                         commits          saving
=============================================================  ===============  ============
SRAM ports clocked through gates enabled by the port's enable  4bc5b43,         59.6 mW at
(the read data registers stay on the free clock)               1690f85          the top
delay line in two banks, each gated on its own half of the     0666c7a,         7.0 mW a
cycles                                                         c3aaaa4          partition
partition clock tree: gates copied by tile, lane buffer nets   fca8a01,         part of the
held, leaves BUFx8 and larger; top leaves BUFx8 and larger     c029ef2,         above
                                                               e1eb0d8
=============================================================  ===============  ============

In the partition the delay line's register clock pins fell from 9.22 to 5.19 mW and its register
data from 9.57 to 5.86 mW. Against that, the 563 gate copies take 1.71 mW, the bank select adds
0.9 mW of logic, and the clock tree of the other units grew by 1.6 mW with the copies and the
BUFx8 leaves, so the partition as a whole saves 5.4 mW. The Farrow interpolators (33.9 mW), the NCO and rotator
(12.2 mW) and the 42 mW assumed for the SRAMs remain the largest parts, all of them work done on
every live sample.

The block's goal of 386 mW is met with 13 mW in hand. The partition takes 73.6 mW against its own
goal of 77 mW; the 62 mW that the plan expected came from four banks, which need 70.03% of the
frozen partition's core at the start against 68% +- 1. Every other figure of release 1.0 is held,
with two changes within their limits: the flat setup margin at SS is +0.43 ps (+0.48 ps in
release 1.0, with the hold margin up from +0.07 to +0.54 ps), and the top's port registers lie
27.0 ps from their mean at SS (21.9 ps, against 33.9 ps).
