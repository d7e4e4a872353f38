Closure of the first full pass's misses
=======================================

The first full pass (commit eecf2fe, partition layout of commit d1842c6) left one partition path,
four top checks and a few own figures open. This record takes them class by class: what the
reports said, the cause we found, the change, and the figures before and after. Most changes were
judged on the layouts of commit 23ea24e. The closing layouts are those of commit ceb1207, which
adds the partition's clock gate change below; ``make signoff`` built them from an empty build
folder (views in 16 minutes at four threads) and ran the whole sign-off at both levels. Their
figures close this record, and the runs' excerpts are in ``runs/signoff_runs.rst``.

Partition hold and the ECO stage
--------------------------------

One scan path between neighbours of two chains missed hold at FF by 0.027 ps in the partition's
whole run. The flow's final report, with both corners in one session and its own extraction,
read +0.6 ps there, and the flow had no repair after detailed routing.

The partition now has an ECO stage after routing (``tools/eco.tcl``, run by make as the variant
``eco`` of the stock flow's results). It extracts the routed database with the platform's cut
resistances, which the flow's own final extraction leaves out, repairs setup and hold at SS and
FF together on those parasitics with a margin of 2 ps each, routes and extracts every round again,
and takes a round back if it makes timing worse. The stock flow's final report, parasitics and GDS
are then made again from the ECO's database, and the views, the own checks and sign-off read that
layout.

=======================================  ==============  ==============  ==============
figure (sign-off, partition)             d1842c6         23ea24e         ceb1207
=======================================  ==============  ==============  ==============
hold, FF, func and shift                 -0.027 ps       +1.56 ps        +4.90 ps
hold, SS                                 --              --              +2.87 ps
setup, SS (lane window)                  +3.37 ps        +3.37 ps        +3.33 ps
clock slew at registers, TT              56.9 ps         51.1 ps         58.6 ps
static drop VDD / VSS                    0.544 / 0.581%  0.544 / 0.581%  0.500 / 0.575%
=======================================  ==============  ==============  ==============

The stage's own report (``timing_eco.txt``) reads 0.57 ps of hold before and 2.07 ps after, on
both corners, with setup unchanged at 3.11 ps. It added 83 cells, and resized or moved 1,767. The
repair also evened the clock tree: the roots of the gated branches went from BUFx16f to BUFx8, so
the partition's mean register latency rose from 283.9 to 294.1 ps and its skew fell from 58.67 to
56.71 ps (own clock tree check). The lane output stage is dont_touch and did not change. The same
ECO on the same routed database gave the same figures in a second build folder. On the closing
layouts, with the clock gates moved up the tree, the routed partition already met both margins
(setup 2.92 ps, hold 2.74 ps on the stage's own extraction), and the stage changed no cell.

Static drop at the top
----------------------

The first pass read 2.38% on VDD and 1.55% on VSS against the top's share, now 1.2%. We drew the
drop at every cell from the run's ``ir/VDD.voltage.csv`` (``flow/common/ir_map.py``, picture
``runs/ir_first_pass_VDD.png``), and ran the run's own VDD analysis script again in the layout
viewer to read the drop on each layer from its heat map. Three places carry the drop:

- The southwest hot spot (16.7 mV at clkbuf_3_0__f_clk_top, a BUFx16f) sits on the M1 and M2
  rails: 16.66 and 16.61 mV there, against about 1.6 mV on the M5 straps beside it. The rows
  between y = 10.8 and 56.7 um end at x = 23.87 um, west of the lag store's first SRAM, and their
  last via stack up to M5 stands at x = 18.67 um, so the buffer 4 to 5 um beyond it was fed along
  18 nm rails from one side.
- The partitions' supply points. The run takes each partition's current at the middle column of
  the partition's M6 pins. At ``u_chan0`` the drop was 10.95 mV on M6 and 1.99 mV on M7 (0.78 mV on
  M8), so most of it ran along the partition's M6 pins to the nearest M7 strap. With M7 every
  10.8 um and the partitions 105.84 um apart, the straps fall 0.2 pitch further along at each
  partition: the nearest VDD strap was 5.1 um from the middle of ``u_chan0`` and 0.8 um from that of
  ``u_chan3``, which is why the four partitions read 4.9 to 11.0 mV.
- The register files, 6.2 to 6.6 mV, mostly on M4 to M6 (6.15, 5.28 and 4.62 mV at the worst).

The changes (``flow/txcal/pdn.tcl``, ``flow/txcal/rail_ends.tcl``):

- M5 every 2.7 um in place of 5.4 um, so that no rail ends more than 2.7 um past its last strap,
  as much as a span of 5.4 um drops. A new hook after the grid stops the flow where a rail does;
  on the first pass's grid it reported 2,718 such rail ends (the lag store's west side, the east
  side of the reference SRAMs, the observation files' west side, the channels and the die's east
  edge) and stopped, and on the new grid it passes.
- M7 every 11.76 um, nine times in the partition pitch, with a VSS and a VDD strap 0.4 um to
  either side of each partition's middle. All four partitions now see the same straps.

With the first pass's partition layout and its 79.07 mW a partition, the new grid reads 1.03% on
VDD, at the register files (7.18 mV), and the partitions' points 3.4 to 4.4 mV. M7 at 11.76 um
is sparser than at 10.8 um, which raised the register files from 6.6 to 7.2 mV, still inside the
share. A first analysis of the new grid gave the partitions no power, because the partition's
own run was not in that build folder; that run is not counted here.

The closing top run (commit ceb1207) passes its share: 1.03% on VDD (7.18 mV) and 1.06% on VSS
(7.42 mV), both at the observation register files at the band's east end. The partitions' cells
read 3.4 to 4.3 mV on VDD and 3.6 to 4.6 mV on VSS there, so with the partition's own 0.575% (4.0
mV) a partition cell sees at most 8.6 mV, 1.23% of the 0.7 V supply, against the specification's
2%. The maps of the closing run are ``runs/ir_closing_VDD.png`` and ``runs/ir_closing_VSS.png``
(``make ir-map``).

Port register skew
------------------

The 35 late port registers of the first pass were sample input registers behind one leaf buffer,
clkbuf_leaf_142_clk_top (BUFx8, 35 registers) at the south edge, 53 um west and 29 um south of
its parent; the stage through it took 98 ps, its input wire included. The top's tree had no
bound on its leaves. It now has the partition's bound, 24 registers within 15 um (``flow/txcal/clock.tcl``).
The top's registers spread over 56.8 ps in the own clock tree check (63.8 ps before), and the
block over 66.9 ps (73.0 ps).

Lane window through the partition's views
-----------------------------------------

The top's run times each lane bit and its clock as two arcs of the partition's Liberty view. For
the worst bit of the first pass (``tx6_data[1]`` against the rising edge of ``tx6_clk``, setup at SS),
the run's path and the flat check compare as follows:

=====================================================  ========
part of the view's path                                ps
=====================================================  ========
top tree to u_chan3/clk, data's late less clock's       30.5
early arrival
common path credit for the top tree                    -30.4
partition arcs, data's late (371.6) less clock's        32.4
early (339.2)
top port buffers, data fall less clock rise             3.8
skew at the pins                                        36.3
window less setup uncertainty                           20.0
slack                                                   -16.3
=====================================================  ========

The flat check reads 19.4 ps of late skew at the same bit (``lane_skew_txcal_SS.txt``), +0.6 ps
of slack, so the view holds 16.9 ps more.

The view gives ``tx0_data[1]`` an early arc and a late arc, and ``tx0_clk`` too. At the top's load
they are 344.7 ps for the clock's early arc and 365.7 ps for the data's late arc before the top's
1.6% derate, which adds 5.9 and 5.5 ps. The split between a view's early and late arc is 7% (341
and 365 ps at the smallest load on the ECO layout), and it is there with the constraints' derates
and without them: the views written without derates had the same split, so the derates were not
its cause. It comes from the cell libraries' ranges of pin capacitance: early paths take each
pin's smallest capacitance and late paths its largest (an SDFHx1 clock pin 0.344 against 0.461 fF
at SS, a BUFx12f input 1.72 against 2.26 fF), so every stage from the partition's clock pin on is
faster early than late. The timing reports show it in the reduced loads, a pi model of 16.7 fF
early against 20.5 fF late at the lane's final clock buffer. Along the clock path that the data and its clock share inside the partition, from the
clock pin to the lane's final buffer, the bound is 243.4 against 259.1 ps (15.7 ps). The
partition's own sign-off and the flat check credit that shared path; a Liberty arc cannot, since
it has no common clock point with another arc. That 15.7 ps is most of the 16.9 ps between the
view and the flat check.

We made three attempts on how the views are written. Each wrote the slow view of the routed
partition again and compared its arcs with those of the flow's view.

1. Views written without derates (commit 95aea6c, taken back in 4ed4d6f): the arcs did not
   change, 341 and 365 ps at the smallest load, as with the derates. The view writer does not
   apply the SDC's derates.
2. The view session set to one analysis point for early and late paths
   (``set_operating_conditions -analysis_type single`` ahead of the writer), so that early paths
   would take the same pin capacitances as late ones: the arcs did not change, ``tx0_clk`` rising
   343.66 and 368.55 ps at the smallest load and slew. The writer times early and late paths
   apart whatever the session's analysis type.
3. The view session with the lane clocks left out of the SDC (the partition SDC's ``timing_view``
   switch), so that ``tx0_clk`` is an output like the data rather than a generated clock: the
   arcs did not change either, apart from rounding in two slew tables.

In a partition session without derates we then read the two paths that make the clock's arcs.
The early path reaches the lane's divider register at 248.1 ps and the port at 350.5 ps; the late
path reaches the register at 264.8 ps and the port at 375.7 ps. 16.7 ps of the 25.2 ps between
them lies on the clock path that data and clock share up to the lane's final clock buffer, and
flat timing credits it as common path; the view cannot. Before the attempts we also measured the
stage at nominal delay: data 372.1 ps rising and 371.1 ps falling at ``tx0_data[1]``, clock 375.7 ps
rising and 374.5 ps falling at ``tx0_clk``, all from ``clk`` at the partition's pin. The stage is
balanced to about 1 ps between rise and fall and the data lead the clock by 3.5 ps, so there is no
rise and fall spread to take out at the partition's pins.

On the closing layouts the top's run reads -15.8 ps of setup (``tx6_data[1]``) and -15.8 ps of
hold (``tx3_data[0]``) at SS, -5.6 and -3.2 ps at TT, and meets at FF, while the flat check reads
+0.48 ps and +0.07 ps for the same window at SS.

The miss therefore comes from the view format: a Liberty view gives each port its own arc from the
clock pin and can carry no common clock path between two arcs. It stays open with a reason that
starts with ``tool:``. The flat check of both levels stands in for this window: every lane bit is
within 40 ps of its clock at the top's pins at SS and FF (``lane_skew``), and the partition's own
sign-off meets the window at its pins at every corner.

Lane window multicycle
----------------------

The testbench now asserts ``lane_edge_pairing`` on every lane: from alignment on, each forwarded
clock edge leaves with the word that it frames, both launched at one core clock edge. A divider
one core cycle late fails it in every run (``runs/lane_edge_assertion.rst``).

Placed timing at the top
------------------------

The configuration bus's transport stages were placed freely, and the first outbound stage to the
far partition stood beside it, so its wire from the register port, 300 um long, missed setup by
188.1 ps after placement. Each stage now joins the strip's fence that lies a third or two thirds
of the way from the register port to its partition's cfg pins (``flow/txcal/regions.tcl``). The
core clock after placement was then met, +1.5 ps at SS, on the layouts of commit 23ea24e. On the
closing layouts it reads -28.8 ps (``u_corr_err.denominator[59]``, inside the error detector),
within 5% of the period, and the repair after the tree meets it (+6.1 ps in the flow's final
report). The lane window groups read -83.2 ps after placement, because the forwarded clocks have
no latency before the tree.

The first global route at the top left an overflow of 305 tracks at commit d1842c6, 478 at
23ea24e and 276 on the closing layouts, all resolved by the router (0 markers). In the
congestion report of the closing layouts, 241 of the 246 overflowing edges lie between x = 100
and 160 um, and 173 of them within 20 um of the south edge. They are horizontal edges on M2, M4
and M6 (53, 109 and 110 tracks). The nets named there include sample input nets (``smp2_data``
among them) running from the south pins under the middle partitions to the registers beside
them. The tightest area, (115.1, 6.8) to (117.4, 9.1) um, is at 106% of what
detailed routing can fill, and 0.1% of the die is above 100%. We left it to the router, which
clears it in every run.

Partition clock skew
--------------------

The skew inside the partition was 56.71 ps after the ECO (58.67 ps before), inside the 60 ps limit
but over the plan's 50 ps budget. The own clock tree check put the earliest registers at 282.6 ps,
behind the lanes' final clock buffers, and the latest at 339.3 ps, behind the clock gates of the
settings' shadow registers. We grouped every register by the clock gate above it and read the
span of each gate's registers in the routed layout:

- The gates of ``set_phase`` and ``set_delay`` hold 16 to 20 registers each, spread over 138 to
  147 um of the core's 186 um height, because each register sits beside the lane stage that takes
  it. The builder gave each gate a subtree of its own (gate, a root buffer, four leaves), with
  leaf wires of 29 fF. Their registers came 325 to 339 ps, up to 37 ps after the mean register.
- The builder's estimate after the tree had put the same gates only 9 to 20 ps after the mean
  (273 to 284 ps against 263.8 ps), so routing added 45 to 65 ps to them against 38 ps to the
  tree as a whole. The ECO's repair added about 10 ps more, since it sized their roots down.

Attempts, each judged by the own clock tree check on a routed partition after the ECO:

=====================================================================  ========  =========  ========
change                                                                 earliest  latest     skew
=====================================================================  ========  =========  ========
none (commit 23ea24e)                                                  282.6 ps  339.3 ps   56.7 ps
the layout tool's repair of the routed tree with a skew aim of 40 ps   --        --         worse
gates more than 8 ps after the mean by the estimate after the tree     257.3 ps  325.7 ps   68.4 ps
take their clock one level higher (62 of 72 gates)
the tree builder allowed to copy clock gates (tree unchanged)          --        --         --
gates whose registers span more than 120 um go one level higher (16)   273.7 ps  324.4 ps   50.7 ps
gates whose registers span more than half the core's height, 93 um,    263.2 ps  310.6 ps   47.4 ps
go one level higher (32)
=====================================================================  ========  =========  ========

The repair of the routed tree made its own measure worse (80.8 against 71.8 ps) and was taken
back. Moving gates by the estimate moved many that routing did not delay, and they came out up to
25 ps early. The builder's option to copy clock gates copied none here. The rule by span picks the
gates whose subtrees have the long wires, and the last row is now in the flow
(``flow/txcal_chan/clock_gates.tcl``, after the tree and ahead of the timing repair). In that
trial build the ECO had nothing left to repair: setup 2.92 ps and hold 2.74 ps on both corners
before and after it. The closing build's figures are in the table at the end of this record.

CI wall time
------------

The CI script now runs three lanes side by side: the model and function checks, the mutant checks
of both levels at five cores each, and the layout, whose checks of a level start as soon as that
level's layout is done. Every step still runs, and the verdicts print in the old order.
A clean clone of commit 23ea24e ran ``.ci/run`` in 31 minutes 16 seconds of wall time, 19 steps
passed and none failed, beside a whole sign-off run of the partition; the top's mutant checks,
31 minutes, were its longest lane, ahead of the partition's layout (15 minutes) and the top's
(9 minutes). Before the change the CI run took 66 to 77 minutes. A clean clone of commit 745a937,
with the closing flow, ran it in 25 minutes 40 seconds with an empty home folder, 19 passed and
none failed, beside the top's whole sign-off run, and one of commit f1b97ec in 29 minutes 39
seconds, 19 passed and none failed.

Closing figures
---------------

=================================================  ====================  =========================
figure                                             first full pass       closing, commit ceb1207
=================================================  ====================  =========================
partition sign-off                                 FAIL (hold -0.027 ps  PASS
                                                   at FF)
partition hold, worst corner                       -0.027 ps, FF         +2.87 ps, SS
partition setup, SS                                +3.37 ps              +3.33 ps
partition clock skew (own check)                   58.67 ps              47.43 ps
partition clock slew at registers, TT              56.9 ps               58.6 ps
partition static drop VDD / VSS                    0.544 / 0.581%        0.500 / 0.575%
top sign-off                                       FAIL                  OPEN (slack, tool:)
top static drop VDD / VSS                          2.38 / 1.55%          1.03 / 1.06%
top port registers from their mean, SS             44.5 ps               21.9 ps
top lane window through the views, SS              -16.3 / -15.6 ps      -15.8 / -15.8 ps (tool:)
flat timing, func, SS: setup / hold                +0.61 / +1.17 ps      +0.48 / +0.07 ps
flat timing, func, FF: hold                        +0.57 ps              +4.80 ps
flat timing, shift: hold SS / FF                   +15.39 / +0.57 ps     +22.51 / +5.15 ps
lane bit to clock at the top's pins, SS            -30.83 / +19.39 ps    -31.93 / +19.52 ps
lane bit to clock at the top's pins, FF            -17.89 / +10.33 ps    -19.12 / +10.37 ps
core insertion / forwarded insertion               568.0 / 642.0-648.9   568.1 / 642.8-655.3 ps
skew across the block                              73.0 ps               73.3 ps
top placed core clock, SS                          -188.1 ps             -28.8 ps
top first global route overflow                    305                   276
=================================================  ====================  =========================

The flat hold at SS is the lane window's early edge (40 - 8 - 31.93 ps at ``tx3_data[0]``), and
the flat setup at SS its late edge (40 - 20 - 19.52 ps at ``tx7_slot``): both are met, and every
lane bit is inside the specification's 40 ps at both corners.

