TXCAL integration notes
=======================

TXCAL calibrates the transmit delay and phase of 32 transmit chains of the front-end ASIC, in ASAP7
at 1474.56 MHz. Samples from the precoder enter on the south edge and leave for the converter die
on the north edge as eight double data rate lanes, each with a forwarded clock. The observation
input is on the east edge and the APB3 port on the west edge. The block has two levels. The
channel partition ``txcal_chan`` is hardened once and placed four times along the north edge of
the top ``txcal``, whose logic and 14 SRAM macros fill the south band.

We hand over both levels as layout, abstract, timing views, netlist, parasitics and constraints,
together with the lane pin order and a per-lane table of bit-to-clock skew. These notes describe
release 1.1.4. Its RTL differs from release 1.1 (which lowered the power) by repairs of the
tracking loop's drop rule, the crossings' reset handshake (also for a second short reset during
the end of the first one's handshake), lane alignment and lane start with a muted chain, and the
measurement status; its ports are those of release 1.0. Release 1.1.4 laid out only the top
again, and its partition layout equals that of release 1.1.3. The design is not
signed off.

The figures in these notes were measured on the layouts of commit 9bb913e (release 1.1.4), routed and extracted,
at SS with 5% OCV unless a line says otherwise, by the project's own checks and the whole
sign-off runs of ``make signoff`` (``runs/signoff_runs.rst``).

Hand-off views
--------------

``make views`` builds both levels from the checkout to GDS and copies the views of each level into
``build/views/txcal_chan/`` and ``build/views/txcal/``. The partition's views come from its routed
layout after the ECO stage, which repairs setup and hold at SS and FF together on the extracted
layout. The top's views come from its routed layout after the same ECO stage, in which the four
partitions are instances of the partition's abstract and timing views.

===========  ==============================  ==================================================
view         file in ``build/views/LEVEL/``  made from
===========  ==============================  ==================================================
layout       ``LEVEL.gds``                   routed layout with fill, with the partition's GDS
                                             merged into the top's
abstract     ``LEVEL.lef``                   routed database, written in the SS session below
timing       ``LEVEL_slow.lib`` (SS),        routed database, SPEF and functional SDC, one
             ``LEVEL_typical.lib`` (TT),     session for each corner
             ``LEVEL_fast.lib`` (FF)
netlist      ``LEVEL.v``                     routed netlist, with the scan chains stitched
parasitics   ``LEVEL.spef``                  extraction of the routed layout
constraints  ``LEVEL.func.sdc``,             copies of the level's constraints
             ``LEVEL.shift.sdc``
===========  ==============================  ==================================================

The timing views are written by the layout tool's timing model writer, one corner in each session.
A session reads the standard cell libraries of its corner, the routed database, the level's SPEF
and its functional SDC with ``set_driving_cell`` removed, because a driver on the clock port would
be counted into each arc. Clocks are propagated with zero source latency. At the top the session
also reads the partition's view of the same corner and the SRAMs' views. We keep to one corner a
session because with both loaded the fast view took the slow clock-to-output and hid hold at the
top. ASAP7 has one set of extraction rules. Each level therefore has one SPEF, which all three
sessions read, and the three views of a level differ only in their cell libraries.

What each view is good for:

- The top's GDS holds the whole block, partitions included, for the chip's merge, DRC and LVS. The
  SRAM macros are the kit's placeholder memories (``fakeram_256x64``, ``fakeregfile_128x64``),
  which have no layout and are empty cells in the GDS.
- The LEF is an abstract for placing the block and routing around it. It holds the pins and, on
  each layer that the level uses, an obstruction over the whole outline. No chip signal can be
  routed across the block, and the LEF is not for LVS.
- The Liberty views serve chip-level timing of the sample, observation, APB and test ports. They
  carry no common clock path, since each arc from ``clk`` stands alone. A lane bit and its
  forwarded clock are two such arcs, so the lane window across the hierarchy cannot be timed
  through the views. It must be timed flat, with the netlist and parasitics of the partition in
  each of its four copies, as the project's flat check does (``make check-top``). The top's views
  are built on the partition's views and have the same limit. No check of the project reads the
  top's views.
- The SRAMs have typical views only (0.7 V, 25 C), which the constraints derate by 10% at all
  corners. Figures that rest on them, at the top and in the top's views, are estimates.
- The netlists serve gate-level simulation, the equivalence check and flat timing. The top's
  netlist instantiates ``txcal_chan`` four times and needs the partition's netlist beside it. In
  flat timing each copy takes the partition's SPEF under its instance name, and the top's SPEF
  holds the nets of the top.

Which tool runs each step, and its version, is given in ``tools/``.

=======================  ====================  ==============================
figure                   ``txcal_chan``        ``txcal``
=======================  ====================  ==============================
outline (um)             94.176 x 188.460      423.792 x 264.060
signal routing layers    M1 to M6              M1 to M7
standard cells           76,440                48,136, partitions not counted
SLVT share (limit 25%)   4.59%                 6.94%
=======================  ====================  ==============================

The partitions ``u_chan0`` to ``u_chan3`` are placed in orientation R0 with their lower left
corners at x = 6.048 + 105.84 p um (p = 0 to 3) and y = 66.96 um.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``, in one voltage domain.

=========  ================================  ==============================================
level      supply pins                       grid below the pins
=========  ================================  ==============================================
partition  43 M6 straps of each net, 0.288   M5 straps every 4.32 um, M1 and M2 rails
           um wide, every 4.32 um
top        M9 straps 1.6 um wide, every      M8 every 7.2 um, M7 every 11.76 um landing on
           7.2 um                            the partitions' M6 pins, M6 every 5.4 um, M5
                                             every 2.7 um, M1 and M2 rails
=========  ================================  ==============================================

The chip grid joins the top's M9 straps. M7 repeats nine times in the partition pitch of
105.84 um, and the four partitions see the same straps above them.

Static drops add down the hierarchy, since a partition cell sees the drop of the top mesh to the
partition pins plus the drop in the partition grid. The specification's 2% per rail (section
Power) is therefore shared between the levels, and each level is signed off against its share,
counted from its supply pins. The drop in the chip grid above the M9 straps is not part of the
2%. The analysis takes the power of the workload run given below, with 3 mW for each SRAM macro.

=========  =====  ===================================================================
level      share  static drop
=========  =====  ===================================================================
partition  0.8%   0.573% on VDD, 0.568% on VSS
top        1.2%   0.632% on VDD, 0.721% on VSS
=========  =====  ===================================================================

The top's worst points are a repair buffer in the south band (VDD) and a clock buffer of the
top's tree near the southwest corner (VSS). The two levels' worst drops add up to at most 1.3%
against the 2%; the drop of the top's mesh under the partitions was last measured on release 1.0
(3.4 to 4.6 mV, 8.6 mV or 1.23% at a partition cell with both levels), when the partitions drew
more current.

Clocks
------

================  ===============================  ===========  ==========
clock             pin                              frequency    SDC period
================  ===============================  ===========  ==========
``clk``           south edge, west end, M5         1474.56 MHz  678 ps
``tx<k>_clk``     north edge, middle of lane k's   737.28 MHz   1,356 ps
                  group, M5
``obs_clk``       east edge, M4                    368.64 MHz   2,712 ps
``pclk``          west edge, M4                    100 MHz      10,000 ps
================  ===============================  ===========  ==========

The core clock enters at the southwest corner. In the top a buffered trunk runs north to the top
of the south band and east to the middle of the partition row, and an H-tree of equal arms drives
one buffer under the clock pin of each partition, in the middle of its south edge. Inside a
partition a trunk of three buffers reaches the core centre, with a balanced tree below it. A branch
at the root of the H-tree feeds the top's registers, delayed so that they arrive with the mean
register arrival of the partitions. In the clock tree check the partition's mean register latency
behind its clock pin is 282.5 ps at SS. The top's tree is balanced to the mean that the SS view
session writes into ``build/txcal_chan/abstract/clock_latency.txt``, a file that is not among the
views.

===============================================  =================  =======  ===========
figure at SS                                     measured           limit    plan budget
===============================================  =================  =======  ===========
core insertion, latest register                  563.6 ps           650 ps   580 ps
forwarded insertion, at the ``tx<k>_clk`` pins   656.8 to 665.0 ps  765 ps   710 ps
skew across the block                            54.7 ps            120 ps   110 ps
skew in a partition                              44.8 ps            60 ps    50 ps
spread of the top's registers                    49.1 ps
port registers from their mean arrival           23.1 ps            33.9 ps
clock slew at the partition's registers, TT      55.5 ps            60 ps
===============================================  =================  =======  ===========

Insertion is counted from the ``clk`` pin.

The sign-off holds the registers behind the ports within 33.9 ps of their mean arrival at SS and
FF. The top's tree bounds each leaf to 24 registers within 15 um, as in the partition, so that no
group of port registers hangs on one distant leaf.

Each lane clock is made in its partition by a divide-by-2 register on ``clk`` in the lane output
stage. The divider and the 33 data and slot registers of the lane are one flop type on one final
clock buffer, each followed by the same inverter and port buffer, and the port strip of the top
repeats that buffer at the die pin. The forwarded insertion above is the latency of the lane clock
at its pin. The clock is held low while its lane is in core reset, not yet aligned or waiting for
the first marker of any chain to reach its output, and from the next output of chain 0 on it rises
with chains 0 and 2 (the note "TXCAL interface", section Lane output).

``obs_clk`` comes with the observation data from the ADC and is asynchronous to the core. Its
input registers sit next to the pin at the east edge. The measurement's time stamps assume that it
is frequency-locked to the radio reference with an unknown phase (the specification, section
Clocks, resets and modes). ``pclk`` is asynchronous to both other clocks, and the APB port reaches
the core through a request and acknowledge handshake. In the shift mode ``clk``, ``obs_clk`` and
``pclk`` run at 100 MHz in phase.

Resets
------

The three resets are independent. Each is asserted asynchronously and released through a
two-stage synchronizer in its domain, and each can be asserted and released alone and in any
order. What a reset of one domain does alone at the ports is given in the note "TXCAL interface",
section Resets.

===============  ============  ======================  ==========================================
pin              domain        synchronizer            behind it
===============  ============  ======================  ==========================================
``rst_n``        ``clk``       ``u_core_reset_sync``   two register stages to each partition and
                                                       to each unit of the top, with which all
                                                       lanes leave reset in one cycle
``obs_rst_n``    ``obs_clk``   ``u_obs_reset_sync``    observation capture and its side of the
                                                       capture handshake
``presetn``      ``pclk``      ``u_apb_reset_sync``    APB slave and its side of the register
                                                       crossing
===============  ============  ======================  ==========================================

The partition's ``rst_n`` is synchronous to ``clk`` and registered at the partition's input, with
no synchronizer of its own. ASAP7 scan flops have no asynchronous reset, and the registers behind
each synchronizer are reset synchronously. The clock of a domain must therefore run while its reset
is held. The testbench holds all three resets for 40 core cycles at start-up. ``test_mode`` holds
the outputs of the reset synchronizers released.

Scan
----

Both levels use full scan with muxed scan flops and one clock domain per chain. The chains exist
only in the layout netlists, because the RTL drives ``scan_out`` low. The block has 20 chains on
``scan_in[19:0]`` and ``scan_out[19:0]`` at the west edge, 73,546 registers in all.

============  =========================  ===========  ==================================
chain         registers                  clock        length
============  =========================  ===========  ==================================
0             top                        ``clk``      4,241
1             top                        ``clk``      4,242
2             top                        ``obs_clk``  241
3             top                        ``pclk``     90
4 + 4p + i    chain i of ``u_chan<p>``   ``clk``      4,045 for i = 0, 4,046 for i = 1 to 3
============  =========================  ===========  ==================================

Shift mode is entered with ``scan_en`` and ``test_mode`` both high, and both are low in functional
operation:

- ``scan_en`` selects the scan input of each scanned register.
- ``test_mode`` holds the reset synchronizers released.
- The test enable of each clock gate is ``scan_en`` or ``test_mode``, which opens the gates.
- The tester shifts all chains at 100 MHz on ``clk``, ``obs_clk`` and ``pclk`` in phase, with 40%
  of the period outside at the ports. The lane clocks do not divide in shift.

ASAP7 scan flops have only an inverted output, so a chain inverts once per flop. The order of the
chains, one line a flop from scan input to scan output, is written at stitching into
``build/txcal/scan_chains.txt``, with the chains of the partitions under their top-level numbers.
It is not among the views.

The flat timing of the shift mode meets hold by +20.3 ps at SS and +2.4 ps at FF. The scan shift
simulation (``make check-scan``) shifts through all chains of both routed netlists without cell
delays. It checks connection, order, length and inversion, not timing. The constraints hold no
capture mode.

Constraints by mode
-------------------

========================  ===============  ====================================================
file                      level and mode   contents
========================  ===============  ====================================================
``txcal_chan.func.sdc``   partition, func  ``clk``, ``tx0_clk`` and ``tx1_clk`` generated on
                                           their ports, 40% of the period outside the other
                                           ports, the lane window, ``scan_en`` and
                                           ``test_mode`` held at 0
``txcal_chan.shift.sdc``  partition,       ``clk`` at 10 ns, ``scan_en`` and ``test_mode`` held
                          shift            at 1, 40% of the period outside the other ports
``txcal.func.sdc``        top, func        three clocks and eight lane clocks, port budgets,
                                           lane window, crossings, resets, SRAM and partition
                                           derates, ``scan_en`` and ``test_mode`` held at 0
``txcal.shift.sdc``       top, shift       three clocks at 10 ns in phase, ``scan_en`` and
                                           ``test_mode`` held at 1, 40% of the period outside
                                           the other ports, crossings and resets as in func
========================  ===============  ====================================================

All four files set 20 ps of setup and 8 ps of hold uncertainty, 5% early and late derates on cells
and nets, a ``BUFx4_ASAP7_75t_L`` driver at the inputs and 5 fF on the outputs.

The files source the SDC procedures of the sign-off command (``/opt/signoff/sdc.tcl``). Once the
clock tree is built, ``at_mean_arrival`` refers a port budget to the register whose clock arrival
lies nearest the mean arrival of all registers on that clock, at each corner. Before the tree it
gives the clock alone. The sample, APB and scan budgets, and those of the partition's ports, are
counted this way, from the clock edge as it reaches the registers. The observation input and the
lane outputs are counted from their clocks at the pins. A chip-level SDC that reads these files
needs those procedures.

What integration must keep:

- Sample input. Data reach the ``smp`` pins between 0 and 270 ps after the ``clk`` edge at the
  registers of the block. The precoder's launching clock must therefore be balanced to that
  arrival rather than to the ``clk`` pin.
- APB. Inputs settle within 4.0 ns and outputs are needed within 4.5 ns, both counted from
  ``pclk`` at the registers of the block.
- Observation input. Data change no earlier than 0.45 ns and settle by 1.20 ns after ``obs_clk``
  rises at the pin.
- Lane outputs. Each ``tx<k>_clk`` is a generated clock, ``clk`` divided by 2, on its output port,
  and data and slot are checked within +-40 ps of both its edges at the pins. Setup and hold are
  both checked at the one instant at which a core clock edge launches the word and the lane clock
  edge (multicycle 0 for setup and -1 for hold, counted in core clock periods with ``-start``).
  The testbench assertion ``lane_edge_pairing`` checks this pairing on all lanes and is named in
  the written reason of the exception. Counted with ``-end``, the check would move by a whole lane
  clock period and pair the wrong edges.
- Drivers and loads. The budgets assume the ``BUFx4_ASAP7_75t_L`` driver and 5 fF. A weaker
  driver or a larger load must be timed again.
- Crossings. Paths between ``pclk`` and ``clk`` and between ``obs_clk`` and ``clk`` are bounded by
  the core period with clock latency ignored, those from ``obs_clk`` to ``pclk`` by the
  observation period, and none has a hold check. Each crossing passes through synchronizers, and
  its data are held in registers until the toggle that goes with them is seen.
- Resets. Each reset port is bounded by the period of its domain, with no hold or removal check,
  because it is released through its synchronizer.
- Partition scan pins. In the functional mode of the top, setup through the scan pins of the
  partitions is not checked, because with ``scan_en`` low no partition output depends on them. The
  shift mode times them, and hold stays checked.
- Derates. The SRAMs are derated by 10% because their views are typical only. The partition
  instances are derated by 1.6% instead of 5% when the top is timed through the partition's views,
  because only the 130 ps stage after the final clock buffer of a lane is apart for a lane bit and
  its clock. The 1.6% applies to all arcs of the partitions, so the flat timing, with 5% on all
  cells and nets, is the check of every path across the partition pins.

Timing at the ports
-------------------

The flat check times the whole block at SS and FF with the partition's netlist and parasitics in
each copy, 5% derates on all cells and the top's functional SDC, which holds the port budgets
below. It meets setup by +0.7 ps at SS, at the lane window (40 - 20 - 19.3 ps), and hold by
+1.9 ps at SS, also at the lane window, and +2.3 ps at FF, on a Farrow register inside the
partitions.

==============================  ===================  =========================  ===================
ports                           budget               counted from               flat timing
==============================  ===================  =========================  ===================
``smp<k>_*``                    0 to 270 ps          ``clk`` at the registers   met
``apb_*`` inputs                0 to 4.0 ns          ``pclk`` at the registers  met
``apb_*`` outputs               0 to 4.5 ns          ``pclk`` at the registers  met
``obs_data``, ``obs_valid``     0.45 to 1.20 ns      ``obs_clk`` at the pin     met
``tx<k>_data``, ``tx<k>_slot``  +-40 ps, both edges  ``tx<k>_clk`` at the pin   -30.1 / +19.3 ps at
                                                                                SS, -17.7 / +10.4
                                                                                ps at FF
==============================  ===================  =========================  ===================

On its own layout the partition meets setup by +3.5 ps at SS, at the lane window, and hold by
+1.6 ps at FF. Its lane bits lie between -27.7 and +17.1 ps of their clock at its pins at SS and
between -16.1 and +8.8 ps at FF. Paths through the SRAMs are estimates, as noted above.

Power
-----

Power is taken at TT in the functional mode, with the activity of the testbench's ``workload``
run, which moves eight samples per core cycle. Each SRAM macro is taken at 3 mW, 42 mW for the 14.

===============================  ========  ===============================================
part                             power     layout
===============================  ========  ===============================================
one partition                    74.1 mW   partition of commit 9bb913e (release 1.0: 79.0)
block, with its four partitions  374.7 mW  commit 9bb913e (release 1.0: 454.0)
===============================  ========  ===============================================

The block's figure counts each partition with the 74.1 mW of the partition's own run, 296.2 mW
for the four, and the top's cells and SRAMs with 78.5 mW, of which 42 mW is the SRAMs' assumed
power. Each SRAM port is clocked only in the cycles that access it, and the delay line shifts each
of its two banks on every other cycle. ``runs/power_recovery.rst`` gives the power by unit and
kind, and ``runs/power_breakdown_1.1.2.rst`` the same for release 1.1.2 (not made again for
releases 1.1.3 and 1.1.4). Activity comes from a simulation without cell delays, so glitch power is not included.

Lane pin order and skew
-----------------------

The order and places of the lane pins on the north edge are given in the document "Lane pin
order", which ``make pin-order`` writes from the routed top.

The table below is generated by ``make lane-skew-table`` from the lane skew checks of both levels
at SS and FF, run by ``make signoff`` on the routed and extracted layouts of commit 9bb913e. The
same figures are in ``runs/lane_skew.csv``. Skew is the arrival of a bit at its pin less that of the same lane clock edge at its
pin, and a negative figure is a bit ahead of its clock. The early figure pairs early data with a
late clock and the late figure late data with an early clock, with credit for the shared clock
path. The limit is +-40 ps at the pins, with no uncertainty subtracted. The partition's columns
give the lane's place in the partition (lane k mod 2) at the partition's pins.

.. include:: lane_skew_table.rst

What is open
------------

The design is not signed off. Two items of the top's sign-off stay open in ``signoff/pending``,
both marked ``tool:``:

- Lane window through the partition's views. The top's run times each lane bit and its clock as
  two arcs of the partition's Liberty view, each with its own early and late bound of the clock
  path that both share inside the partition, because a Liberty view carries no common clock path.
  It reads -13.4 ps of setup and -12.5 ps of hold at SS and -4.1 and -0.7 ps at TT, and meets at
  FF. The flat timing of both levels and the partition's own sign-off meet the window, so
  chip-level timing of the lane outputs must be done flat, as in the section on views.
- Mutants in the top's control logic. The benches catch 12 of 20 against the bar of
  14. The sign-off tool cannot try a survivor at the top's size, since each of its proofs stops at
  20 s of processor time. The own proofs of ``make mutant-proofs`` show three of the eight
  survivors equal at the smallest unit of the top that holds them, which makes 15 of 20. The other
  five are not shown at the ports, as read in the RTL (``runs/mutants.rst``).

The flow's reports after placement and after routing show the same lane window for the same
reason, and are listed with it.
