Whole sign-off runs
===================

These are the whole runs of the sign-off command at both levels on the layouts of the flow of
commit eecf2fe (the partition's layout is that of commit d1842c6, which eecf2fe leaves unchanged).
The lines below are excerpts of each run's report; ``runs/signoff.csv`` holds the figures that
each run recorded. Every miss stands in ``signoff/pending`` with its figure.

Partition, commit d1842c6
-------------------------

The run was made in a second checkout of commit d1842c6, with the first pass's rows in
``signoff/pending``; the row for its one miss was written after it, so its verdict reads FAIL
where the current list gives OPEN. That checkout has no lock folder beside it, so the lock check
was not applicable there; ``signoff run signoff/txcal_chan.toml --only lock`` from the project's
own checkout passes (2 of 2 items). Run with ``-j 6``, 63 minutes beside the CI run and the own
checks::

  PASS  placement    4 of 4 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    6 of 6 items passed
  PASS  design       14 of 14 items passed
  PASS  grid         7 of 7 items passed
  PASS  lvs          7 of 7 items passed
  PASS  equiv        5 of 5 items passed
  PASS  crossings    2 of 2 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  FAIL  slack        28 of 30 items passed
          fail hold/func/FF: -2.7e-05 ns (at least 0), u_settings.g_chain[2].set_delay_reg[4]$_DFF_P_/QN
               to u_settings.g_chain[0].set_delay_reg[4]$_DFF_P_/SI; 1 of 32326 endpoints miss
          fail hold/shift/FF: the same path
  PASS  corners      11 of 11 items passed
  PASS  bench        15 of 15 items passed
  PASS  routing      5 of 5 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  clocks       10 of 10 items passed
          slew/func/TT: 56.912 ps (at most 60), 0 of 16177 pins over
  PASS  sdc          20 of 20 items passed
  PASS  power        3 of 3 items passed
          total: 79.07 mW on the run test=workload, mode func, corner TT
  PASS  coverage     3 of 3 items passed
          lines 100 % (2659 of 2659), branches 100 % (2227 of 2227)
  PASS  rtl          6 of 6 items passed
  PASS  ir           2 of 2 items passed
          drop/VDD: 0.54386 % (at most 1.2); drop/VSS: 0.58114 % (at most 1.2)
  PASS  drc          3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  figures: setup_slack_ns=0.003372 hold_slack_ns=-2.7e-05 cell_area_um2=12355 power_mw=79.072
  SIGNOFF FAIL txcal_chan (not signed off): 24 passed; failed: slack

The one miss is a scan path between neighbours of two chains, 0.027 ps short of hold at FF. The
flow's last report, with both corners in one session, read +0.6 ps there, and the flow has no
repair after detailed routing; an ECO on the routed partition is the way to pad it. The lane
window at the partition's own ``tx`` ports meets at every corner.

Partition, commit 79816cb, the run that set the fixes
-----------------------------------------------------

The first whole run of this pass, on the partition whose port buffers stand on their pins,
failed two checks, and the flow of commit d1842c6 answers both::

  FAIL  slack        29 of 30 items passed
          fail output_hold/func/SS: -0.001588 ns (at least 0), g_lane[0].u_lane.u_tx.tx_slot$_DFF_P_/QN
               to tx0_slot; 7 of 111 endpoints miss, by 0.004909 ns in all
  FAIL  clocks       8 of 10 items passed
          fail slew/func/TT: 76.104 ps (at most 60), g_lane[1].u_lane.u_farrow.g_rail[0].p3_middle_f4[26]$_DFF_P_/CLK;
               4392 of 16177 pins over
  SIGNOFF FAIL txcal_chan (not signed off): 24 passed; failed: slack, clocks

- Lane window. The forwarded clock's register also drove its toggle logic, 1.8 fF more than a
  data register's load, and its edge came 11 ps late, so the marker bit led the clock by more
  than the window less the hold uncertainty. The toggle logic now hangs on a buffer whose input
  trims the clock to the window's centre, and the scan chain leaves every stage register through a
  buffer (``flow/common/lane_stage.tcl``, ``flow/common/scan_stitch.tcl``).
- Clock slew. The tree builder had made leaves of up to 64 registers; their wires doubled the
  drivers' 31 to 39 ps of slew. Leaves now hold at most 24 registers within 15 um, with 65 ps at
  the registers asked at SS (``flow/txcal_chan/clock.tcl``).

Top, commit eecf2fe
-------------------

The run was made from the project's own checkout with ``-j 6``, 110 minutes, before the rows of
its misses were written into ``signoff/pending``; with them the verdict reads OPEN::

  PASS  lock         2 of 2 items passed
  PASS  placement    4 of 4 items passed
  PASS  design       14 of 14 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    7 of 7 items passed
  PASS  grid         7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  FAIL  slack        37 of 42 items passed
          fail output_setup/func/SS: -0.016251 ns (at least 0), u_chan3/tx0_data[1] to tx6_data[1];
               264 of 302 endpoints miss, by 3.399 ns in all
          fail output_hold/func/SS: -0.015603 ns (at least 0), u_chan0/tx0_slot to tx0_slot;
               264 of 318 endpoints miss, by 3.166 ns in all
          fail output_setup/func/TT: -0.005938 ns, u_chan3/tx0_data[1] to tx6_data[1]
          fail output_hold/func/TT: -0.002614 ns, u_chan0/tx0_slot to tx0_slot
          fail output_setup/func/FF: -0.00043 ns, u_chan3/tx0_data[1] to tx6_data[1]
          note: timed by the project's Liberty views as given, not flat: txcal_chan
  PASS  corners      11 of 11 items passed
  PASS  crossings    8 of 8 items passed
  PASS  bench        17 of 17 items passed
  PASS  rtl          7 of 7 items passed
  PASS  power        5 of 5 items passed
          note: each txcal_chan counts with the 79.07 mW of its own run
  PASS  routing      5 of 5 items passed
  PASS  lvs          7 of 7 items passed
  PASS  coverage     6 of 6 items passed
  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 2.3804 % (at most 0.8), 16.7 mV at clkbuf_3_0__f_clk_top (23.166, 11.61)
          fail drop/VSS: 1.5481 % (at most 0.8), 10.8 mV at u_chan0 (53.136, 159.96)
  PASS  macros       15 of 15 items passed
  PASS  exceptions   3 of 3 items passed
  FAIL  clocks       19 of 22 items passed
          fail port_skew/func/SS/clk: 0.04452 ns (at most 0.0339), u_smp_in.in_data[179]$_DFF_P_/CLK
               at 0.5376, mean 0.4931; 35 of 292 port registers over
          fail port_skew/func/TT/clk and port_skew/func/FF/clk: 43.9 and 43.1 ps, the same registers
  PASS  constrained  19 of 19 items passed
  PASS  sdc          22 of 22 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
          deck: ran 258 rules
  FAIL  levels       0 of 1 items passed
          fail txcal_chan: build/signoff/txcal_chan/report.json says FAIL
  PASS  goals        3 of 3 items passed
          bench_lane_samples_per_cycle 8 (at least 8); bench_latency_cycles 22 (at most 23);
          bench_corr_cycles 4061 (at most 4200)
  figures: synth_cells=40521 die_area_um2=1.1191e+05 cell_area_um2=7348.7 power_mw=454.09
           setup_slack_ns=-0.016251 hold_slack_ns=-0.015603
  SIGNOFF FAIL txcal (not signed off): 25 passed; failed: ir, slack, clocks, levels

Clock slew at the top's registers is 47.8 ps at TT against 60, coverage is 99.895% of lines and
99.924% of branches, and the block draws 454.1 mW on the workload at TT, each partition counted
with the 79.07 mW of its own run.

The core clock meets through the partitions' views: +9.0 ps setup at SS and +2.4 ps hold at FF in
the run's timing reports (``timing/func/SS/setup.rpt``, ``timing/func/FF/hold.rpt``).

Causes
~~~~~~

- Lane window at the top. Through the partition's Liberty view each lane bit and its clock are
  two arcs from the partition's clock pin with no common point, each derated by 1.6%, and the
  view's rise and fall arcs differ; together they take more than the window. The partition's own
  sign-off meets the window at every corner on its layout, and the flat check of both levels
  reads every bit within 40 ps of its clock at the top's pins at SS and FF (``lane_skew.csv``).
- Port register skew. The 35 sample input registers of ``u_smp_in`` are the latest registers of
  the top's tree (568.0 ps, against a mean of 523.0 ps for the top's registers in the own clock
  tree check). The top's tree is balanced as a whole to the partitions' mean register arrival;
  nothing in the flow holds the port registers near their own mean.
- Levels. The partition's own run fails by its one scan path, so the top cannot take it as
  signed; this closes with that path.
- Static drop. With M8 and M9 every 7.2 um the register files drop 0.88% on VDD and 0.94% on VSS
  (2.05% and 1.92% in the first pass), still over the top's 0.8% share. The worst points are now
  the clock tree's large buffers in the southwest corner, fed from the M1 and M2 rails between
  M5 straps 5.4 um apart (2.38%), and the partitions' supply, which the run takes at each
  partition's centre (1.55% on VSS at ``u_chan0``, 0.40% at ``u_chan3``). These were read from the
  run's ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``; the cause of the spread between the four
  partitions was not found.
- Since the layout tool's noise cures are off, timing-driven placement puts inverter pairs on
  four of the partitions' scan output nets before the stitch; those nets kept the ports' names and
  failed the structure check (two loops, four nets with two drivers) in a first run on the top of
  commit d1842c6, which was stopped after seven checks. Commit eecf2fe renames them.
