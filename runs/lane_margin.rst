Lane window margins at the top after release 1.1
================================================

Release 1.1 (clean run of commit e1eb0d8) kept every lane bit within its window, but flat timing
at SS read +0.43 ps of setup and +0.54 ps of hold on the window at the top's pins, against
+0.48 and +0.07 ps in release 1.0. The hold margin rose, and the setup margin fell 0.05 ps short
of release 1.0's. The worst bits were ``tx7_data[30]`` falling (setup, late by +19.57 ps against
the 20 ps that the window leaves after uncertainty) and ``tx3_data[0]`` rising (hold, early by
-31.46 ps against -32 ps).

Cause
-----

At the partition's pins the same window reads -28.9 / +17.0 ps, 3 ps inside on each side, so the
top adds 2.6 ps to each side. From the partition's port buffer on, a bit and its clock take
separate wires and separate top port buffers. The top's buffer, a BUFx4f driving the pin load,
took 25.8 ps late and 21.9 ps early at SS, and that whole delay carries the 5% derate and the
range of the cells' pin capacitance. A faster buffer of the same balanced kind leaves less delay
outside the shared clock path.

We compared cells in a timing session on release 1.1's routed top and partition, with the top's
port buffers replaced and the parasitics left as routed (``replace_cell`` on the 272 buffers,
then ``tests/lane_skew.tcl``'s measurement). Margins are against 20 ps (setup) and -32 ps (hold).

============  ===========  ==========  ==============  =============
top buffer    early (ps)   late (ps)   setup margin    hold margin
============  ===========  ==========  ==============  =============
BUFx4f (1.1)  -31.46       +19.57      +0.43           +0.54
BUFx6f        -31.27       +19.41      +0.59           +0.73
BUFx12f       -31.94       +20.11      -0.11           +0.06
BUFx16f       -33.14       +21.32      -1.32           -1.14
============  ===========  ==========  ==============  =============

The larger cells load the partition's BUFx4f with twice the input capacitance or more, and the
slower partition buffer costs more than the faster top buffer gains. BUFx6f (1.16 fF against
0.98 fF) gains about 0.17 ps on each side. Commit d90b3a8 makes it the top's port buffer; the
floorplan check now expects BUFx6f at the top's tx pins and BUFx4f at the partition's.

Trial AA: the top rebuilt with BUFx6f
-------------------------------------

The top was placed and routed again on release 1.1's partition. The window came out as the
comparison said: -31.29 / +19.48 ps at SS (flat setup +0.52 ps, hold +0.71 ps), -18.86 / +10.30 ps
at FF. The new placement, however, broke flat hold at FF in both modes:

::

  check      WNS ps       TNS ps    failing
  hold         -3.1         -3.1          1
      -3.1  clk       core_rst_stage_n$_DFF_P_/QN -> scan_out[1]

The stitcher had made the core reset pipeline register the last of top chain 1, and its path to
the port took 48 ps at FF. The flow times the top with the partitions as views,
so it counts the port's budget from the top registers' mean clock arrival, and it read +20.4 ps
on the same path. Flat timing counts from the mean of every register, the partitions' included,
whose clock arrives later at FF. On release 1.1's layout the same port read +52.7 ps in the
flow's view and +12.2 ps flat (another register ended the chain), so the two views differ by
23.5 to 40.5 ps on this port, and the flow never saw a miss to repair.

Trial AB: a minimum output delay of +45 ps at the scan outputs in the flow
--------------------------------------------------------------------------

Commit 9575078 appends ``flow/txcal/scan_out_hold.sdc`` to the flow's copy of the top's SDC. It
raises the minimum output delay of the core-clock scan outputs to +45 ps. It was meant to make the
flow's hold repair cover the larger of the two gaps, but the sign is wrong: an output's hold check
adds the minimum output delay to the data arrival, so +45 ps gave these ports 45 ps more hold
slack in the flow's view, not less, and asked for no margin. On an ASAP7 flop and inverter driving
a port at FF the hold slack reads +27.6 ps with 0 ps, +72.6 ps with +45 ps and -17.4 ps with
-45 ps. The sign-off SDC and the views keep 0 ps. Release 1.1.3 sets -45 ps. The top was built
again from placement:

===========================================  =============  =============  =============
figure                                       release 1.1    trial AA       trial AB
===========================================  =============  =============  =============
flat setup, func, SS (ps)                    +0.43          +0.52          +0.52
flat hold, func, SS (ps)                     +0.54          +0.71          +0.71
flat hold, func, FF (ps)                     +4.18          -3.14          +4.18
flat hold, shift, FF (ps)                    +4.18          -3.68          +4.18
scan_out[1] hold at FF, flow's view (ps)     +52.7          +20.4          +42.0
lane bits at the top's pins, SS (ps)         -31.46/+19.57  -31.29/+19.48  -31.29/+19.48
lane bits at the top's pins, FF (ps)         -18.86/+10.30  -18.86/+10.30  -18.86/+10.30
core insertion (ps)                          552.2          --             545.7
skew across the block (ps)                   59.0           --             52.3
global route overflow (tracks)               296            --             1,186
router markers                               0              0              0
===========================================  =============  =============  =============

In trial AB the worst flat hold at FF is the partitions' own delay-line scan path again
(+4.18 ps, as in release 1.1). The scan outputs recovered through the new placement and chain
order, not through the constraint, which relaxed them. The lane figures do not move between
trials AA and AB, because the lane stage and the port buffers are fixed in place before the rest
is placed.

The sign-off ``slack`` check alone on trial AB (``--only slack``) passed 37 of 42 items. The five
misses are the lane window as timed through the partition's views, the ``tool:`` row: setup
-17.9 ps and hold -18.0 ps at SS, -6.8 and -4.6 ps at TT, setup -1.1 ps at FF. The core clock
read +18.1 ps of setup and +25.8 ps of hold at SS and +5.6 ps of hold at FF. This was the
``tool:`` row tried again on a new layout, with the views written one corner a session and
without a driving cell on the clock port, as before. The arcs keep their early and late split,
and the row stands.

Release 1.1.1: the clean run of commit 9575078
----------------------------------------------

A clean ``make signoff`` of commit 9575078 rebuilt both levels; the top's figures equal trial AB's
(``runs/signoff_runs.rst``): flat setup +0.52 ps and hold +0.71 ps on the lane window at SS, at
least release 1.0's +0.48 and +0.07 ps, and every other figure of release 1.0 held. The top's
SLVT share rose from 8.14% to 22.94% in this placement. The log of its clock tree stage shows why:
the setup repair after the tree chases the lane window arcs of the partition's views (-17.7 ps at
``tx1_data[30]``, the ``tool:`` row, which no top cell can mend), sizes the whole top on each
round (16,910 cells, 13,745 of them to another threshold voltage) and reaches the 25% cap, where
the flow's cap swapped 1,917 cells back to LVT. This is listed as a weakness; a flow that kept the
lane window arcs out of the top's repair would leave the share near release 1.1's, and was not
tried.

The ``tool:`` row tried again with sign-off 1.6d
-----------------------------------------------

Sign-off 1.6d warns that a view written with several corners loaded takes the slow
clock-to-output at every corner. Our views were already written one corner a session, from an SDC
without ``set_driving_cell``. A clean ``make signoff`` of commit 19a715f (release 1.1.1's design)
on this machine with sign-off 1.6d read the same figures as release 1.1.1 at both levels: the
partition SIGNOFF PASS at 73.58 mW, and the top SIGNOFF OPEN on the lane window alone (setup
-17.9 ps and hold -18.0 ps at SS, -6.8 and -4.6 ps at TT, setup -1.1 ps at FF), with
``corners`` passed at both levels. The views' arcs keep their early and late split, so the row
stands as a fault of the view format.

Trials AC to AE: the lane window out of the top's repair
--------------------------------------------------------

The clock tree stage's log of that run shows the cause of the top's SLVT share. The setup repair
after the tree starts from -56.5 ps on core paths, brings them to the lane window's -17.7 ps in
four steps, and then goes on sizing the whole top for the 264 lane ports that no top cell can
mend: 16,910 cells resized, 13,745 of them to another threshold voltage, and the share reached the
25% cap. Placement repair did the same for the lane window's -84 ps before the tree (16,279 cells
resized).

Commit 83ffda5 keeps the lane window out of every timing repair at the top
(``flow/txcal/lane_window.tcl``). Placement repair, the clock tree stage's repair, the global
route repair and the routed ECO see the window 200 ps wider on each side, and the SDC is read
again after each, so every report and the written SDC keep the specification's window. A session
that widened and read the SDC again gave the same lane slack to a femtosecond as before
(-17.567 ps setup at ``tx1_data[30]``, -18.085 ps hold at ``tx5_data[0]``).

===========================================  =============  =============  =============  =============
figure                                       release 1.1.1  trial AC       trial AD       trial AE
===========================================  =============  =============  =============  =============
cells resized after the tree                 16,910         11,007         8,752          8,752
SLVT share after the tree                    25.0% (cap)    4.2%           4.0%           4.0%
SLVT share, routed                           22.94%         13.30%         17.35%         17.29%
core setup, flow's final report (ps)         +14.2          +26.3          +44.3          +44.3
sign-off setup, func, SS (ps)                +18.1          +29.4          +52.1          +49.2
sign-off hold, func, FF (ps)                 +5.6           -1.1           -10.1          +2.3
flat setup / hold on the lane window, SS     +0.52 / +0.71  --             --             +0.5 / +0.7
flat hold, func, FF (ps)                     +4.18          --             -7.6           +3.4
===========================================  =============  =============  =============  =============

Trial AC is the change alone. The global route repair, now free of the lane ports, sized 8,638
cells for 46 core endpoints at -35 ps and took the share from 4.2% to 13.30%. Two sample inputs
then missed hold at FF by up to 1.1 ps (``smp0_data[10]``): their registers are clocked up to
50 ps after the mean arrival that the input delay counts from, and detailed routing took 8 to 10 ps
of the margin that the global route repair had left. Trial AD asks the flow for 10 ps more hold at
the sample inputs (``flow/txcal/port_hold.sdc``, formerly ``scan_out_hold.sdc``). The sample
inputs then passed, but ``scan_in[2]`` (the observation clock's chain) read -10.1 ps at FF, with
+5.2 ps at global route: its register hangs two levels deeper in the observation clock's tree.
Trial AE adds the partition's routed-layout ECO to the top (``tools/eco.tcl``, with the lane
window widened around its repair). It added 160 cells and resized or moved 95, with no router
marker, and the sign-off ``slack`` check then failed only on the five lane window items of the
``tool:`` row. Trial AE's clock figures: core insertion 549.7 ps, forwarded 639.2 to 644.2 ps,
skew across the block 60.3 ps.

Release 1.1.2: the clean run of commit 83ffda5
----------------------------------------------

A clean ``make signoff`` of commit 83ffda5 rebuilt both levels; the top equals trial AE
(``runs/signoff_runs.rst``). Against release 1.1.1:

===========================================  =============  =============
figure                                       release 1.1.1  release 1.1.2
===========================================  =============  =============
SLVT share, top                              22.94%         17.29%
top's cells, fill and taps excluded          47,575         47,925
core setup, sign-off, SS (ps)                +18.1          +49.2
core hold, sign-off, FF (ps)                 +5.6           +2.3
flat lane window setup / hold, SS (ps)       +0.52 / +0.71  +0.52 / +0.71
flat hold, func and shift, FF (ps)           +4.18          +3.4
core insertion (ps)                          545.7          549.7
skew across the block (ps)                   52.3           60.3
port registers from their mean, SS / FF      19.9 / 22.8    22.5 / 23.5
clock slew at registers, top, TT (ps)        30.3           34.6
static drop, top, VDD / VSS                  0.67% / 0.72%  0.63% / 0.64%
power at TT on the workload, block (mW)      373.8          374.1
top's own cells and SRAMs (mW)               --             79.8
===========================================  =============  =============

The SLVT share fell by a quarter, but the power did not: leakage is 1.9 mW of the top's 79.8 mW at
TT (``runs/power_breakdown_1.1.2.rst``), and the 350 more cells, most of them hold buffers at the
ports and the ECO's 160, take a little more than the swapped cells saved. The share stays above
release 1.1's 8.14% because the global route repair, no longer held back by the lane ports, sizes
the whole top for the core paths that miss on global route parasitics (46 endpoints, -35 ps).
Several figures moved the wrong way within their limits: the core hold at FF, the flat hold at FF,
the block skew, the port register spread and the clock slew. The lane window figures and the
``tool:`` row did not move.
