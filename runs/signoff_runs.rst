Whole sign-off runs
===================

Release 1.1.2 is commit 3a97fb3, which adds the record of the first run below to commit 83ffda5,
whose design files it keeps. Release 1.1.1 is commit a706991, which adds the record of the second run below to commit 9575078, whose design files it
keeps. Release 1.1 is commit 98e90ce, which adds the record of its run to commit e1eb0d8,
whose design files it keeps. Release 1.0.1 is commit 989379a, whose layouts are those of commit ceb1207
and whose ``runs/signoff.csv`` was written with ``--record`` on whole runs of both levels. The
clean runs of the releases come first, then the closing runs of release 1.0 and those of the
first full pass, for the record of what they found.

Repaired design, clean ``make signoff`` of commits 21fe8a5 and e7d4c95 (not released)
----------------------------------------------------------------------------------------

Commits 21fe8a5 and e7d4c95 hold the fault repairs of ``runs/fault_repairs.rst``; e7d4c95 adds
only the macro models to the extra bench's file list. Each was run with ``make signoff
SIGNOFF_FLAGS=--record`` and sign-off 1.6d from a clean clone with an empty build folder, the
second beside the first; both gave the same layouts (equal DEF files). The first run's partition
failed ``coverage`` and ``mutants`` because its extra bench did not build without the register
file's model, and the top then failed ``levels`` as well. The second run's partition passed. The
top's whole run below is the first; its layout is the second's too. Neither run's
``runs/signoff.csv`` was committed, since no release was made.

Partition (commit e7d4c95)::

  SIGNOFF PASS txcal_chan: 27 passed
  PASS  power        total: 73.53 mW on the run test=workload, mode func, corner TT
  PASS  slack        30 of 30 items passed; setup/func/SS +16.1 ps, output_setup/func/SS +3.747 ps,
                     output_hold/func/SS +2.932 ps, hold/func/FF +0.913 ps (smp1_data[31] to sample_data[63])
  PASS  ir           drop/VDD: 0.698 %, drop/VSS: 0.51643 % (at most 0.8)
  PASS  clocks       port_skew/func/SS/clk: 15.8 ps; slew/func/TT: 51.786 ps

Top (commit 21fe8a5)::

  SIGNOFF FAIL txcal (not signed off): 26 passed; failed: mutants, levels; open: slack
  OPEN  slack        37 of 42 items passed
          fail output_setup/func/SS: -0.015115 ns, u_chan3/tx1_slot to tx7_slot      [open: tool: ...]
          fail output_hold/func/SS:  -0.016306 ns, u_chan1/tx1_data[0] to tx3_data[0] [open: tool: ...]
          fail output_setup/func/TT: -0.005265 ns; output_hold/func/TT: -0.003916 ns [open: tool: ...]
          fail output_setup/func/FF: -0.000057 ns                                    [open: tool: ...]
          pass setup/func/SS: +17.078 ps; hold/func/SS: +27.034 ps; hold/func/FF: +7.266 ps
  FAIL  mutants      all: 25 of 30 caught (at least 26); control: 11 of 20 caught (at least 14)
  FAIL  levels       txcal_chan: its report says FAIL (the first run's partition, above)
  PASS  power        total: 373 mW on the run test=workload, mode func, corner TT
  PASS  ir           drop/VDD: 0.64457 %, drop/VSS: 0.61 % (at most 1.2)
  PASS  clocks       port_skew/func/SS/clk: 21.215 ps, port_skew/func/FF/clk: 22.452 ps; slew/func/TT: 35.172 ps
  PASS  coverage     lines 99.897 %, branches 99.924 %
  figures: synth_cells=39908 cell_area_um2=7244.4 wire_length_um=5.084e+05 power_mw=373.02

Own checks of the same layouts (run in the development build, whose DEF files equal the clean
runs'): ``flat_timing.tcl`` setup +1.24 ps, hold +0.57 ps at SS, +5.73 ps at FF, shift hold
+5.73 ps at FF; ``clock_tree.tcl`` core insertion 564.4 ps, forwarded 650.0 to 658.3 ps, block
skew 59.0 ps, partition skew 48.7 ps; ``lane_skew.tcl`` every lane bit within the window
(-31.4 / +18.8 ps at SS, -19.2 / +10.0 ps at FF at the top); ``slvt_share.sh`` 4.69% partition,
5.78% top. The survivors at the top are listed in ``signoff/pending`` (row ``txcal:mutants``);
at a release only the design's own twelve runs count for mutants, so the extra bench does not
help there.

Release 1.1.2, clean ``make signoff`` of commit 83ffda5
-------------------------------------------------------

Release 1.1.2 keeps release 1.1.1's RTL, constraints and partition flow. The top's flow keeps the
lane window out of every timing repair, asks 10 ps more hold at the sample inputs, and gets the
routed-layout ECO (``runs/lane_margin.rst``). The run below is ``make signoff
SIGNOFF_FLAGS=--record`` with sign-off 1.6d from a clean clone of commit 83ffda5 with an empty
build folder, beside the folder of locked files, so ``lock`` compared them. It wrote
``runs/signoff.csv`` and ended after 1 hour 53 minutes on this machine (15 cores) with no failed
step; a second run of the same kind (release 1.1.1's design) ran beside it for its first part.
The partition's layout is equal in every figure to release 1.1.1's.

Partition::

  SIGNOFF PASS txcal_chan: 27 passed
  PASS  power        total: 73.58 mW on the run test=workload, mode func, corner TT
  PASS  slack        output_setup/func/SS +3.254 ps, output_hold/func/SS +3.05 ps, hold/func/FF +3.727 ps
  PASS  ir           drop/VDD: 0.53486 %, drop/VSS: 0.58886 % (at most 0.8)
  PASS  mutants      all: 29 of 30 caught; control: 19 of 20 caught

Top::

  SIGNOFF OPEN txcal (not signed off): 28 passed; open: slack
  OPEN  slack        37 of 42 items passed
          fail output_setup/func/SS: -0.017876 ns, u_chan3/tx1_data[30] to tx7_data[30]  [open: tool: ...]
          fail output_hold/func/SS:  -0.018042 ns, u_chan1/tx1_data[0] to tx3_data[0]    [open: tool: ...]
          fail output_setup/func/TT: -0.006806 ns; output_hold/func/TT: -0.004561 ns    [open: tool: ...]
          fail output_setup/func/FF: -0.001131 ns                                       [open: tool: ...]
          pass setup/func/SS: +49.245 ps; hold/func/SS: +25.917 ps; hold/func/FF: +2.279 ps
  PASS  power        total: 374.1 mW on the run test=workload, mode func, corner TT
  PASS  ir           drop/VDD: 0.62614 % (at most 1.2), 4.38 mV at clkbuf_leaf_77_clk_top
                     drop/VSS: 0.63671 % (at most 1.2), 4.46 mV at clkbuf_leaf_5_clk_top
  PASS  clocks       port_skew/func/SS/clk: 22.511 ps, port_skew/func/FF/clk: 23.497 ps (at most 33.9);
                     slew/func/TT: 34.61 ps (at most 60)
  PASS  mutants      all: 26 of 30 caught; control: 15 of 20 caught
  figures: synth_cells=39942 cell_area_um2=7326.3 wire_length_um=5.0182e+05 power_mw=374.14
           setup_slack_ns=-0.017876 hold_slack_ns=-0.018042

Own checks of the same run: the floorplan checks, every figure of ``flat_timing.tcl`` (setup
+0.52 ps, hold +0.71 ps at SS, +3.4 ps at FF, shift hold +3.4 ps at FF), ``clock_tree.tcl`` (core
insertion 549.7 ps, forwarded 639.2 to 644.2 ps, block skew 60.3 ps, partition skew 45.7 ps),
``lane_skew.tcl`` (64 figures at the top, 16 at the partition, all within the window, the same as
release 1.1.1's), ``slvt_share.sh`` (4.53% partition, 17.29% top), the scan shift through every
chain and the equivalence of both routed netlists to their RTL.

Release 1.1.1, clean ``make signoff`` of commit 9575078
-------------------------------------------------------

Release 1.1.1 keeps release 1.1's design but for the top's lane port buffers (BUFx6f) and a
+45 ps minimum output delay at the core-clock scan outputs in the flow's SDC
(``runs/lane_margin.rst``). The run below is ``make signoff SIGNOFF_FLAGS=--record`` from a clean
clone of commit 9575078 with an empty build folder, beside the folder of locked files, so ``lock``
compared them. It wrote
``runs/signoff.csv`` and exited with status 0 after 1 hour 7 minutes on this machine (15 cores):
the partition's sign-off 20 minutes, the top's 36 minutes. The open reasons quoted by the top's
``slack`` check are those of ``signoff/pending`` at commit 9575078, which still gave release 1.1's
figures; the release commit puts this run's figures in.

Partition (layout equal in every figure to release 1.1's)::

  SIGNOFF PASS txcal_chan: 27 passed
  PASS  power        total: 73.58 mW on the run test=workload, mode func, corner TT
  PASS  slack        30 of 30 items passed; output_setup/func/SS +3.254 ps, output_hold/func/SS +3.05 ps,
                     hold/func/FF +3.727 ps
  PASS  mutants      2 of 2 items passed (29 of 30 caught)
  figures: synth_cells=69224 cell_area_um2=12612 power_mw=73.581 setup_slack_ns=0.003254
           hold_slack_ns=0.00305

Top::

  SIGNOFF OPEN txcal (not signed off): 28 passed; open: slack
  OPEN  slack        37 of 42 items passed
          fail output_setup/func/SS: -0.017876 ns, u_chan3/tx1_data[30] to tx7_data[30]  [open: tool: ...]
          fail output_hold/func/SS:  -0.018044 ns, u_chan1/tx1_data[0] to tx3_data[0]    [open: tool: ...]
          fail output_setup/func/TT: -0.006806 ns; output_hold/func/TT: -0.004562 ns    [open: tool: ...]
          fail output_setup/func/FF: -0.001131 ns                                       [open: tool: ...]
  PASS  power        5 of 5 items passed; each txcal_chan counts with the 73.58 mW of its own run
  PASS  ir           drop/VDD: 0.67457 % (at most 1.2), 4.72 mV at clkbuf_leaf_47_clk_top
                     drop/VSS: 0.71557 % (at most 1.2), 5.01 mV at clkbuf_leaf_110_clk_top
  PASS  clocks       port_skew/func/SS/clk: 19.948 ps, port_skew/func/FF/clk: 22.817 ps (at most 33.9);
                     slew/func/TT: 30.277 ps (at most 60)
  PASS  mutants      2 of 2 items passed (survivors 3, 6, 8, 19 of all; 91, 93, 100, 102, 109 of control)
  figures: synth_cells=39942 cell_area_um2=7314.8 wire_length_um=4.9867e+05 power_mw=373.79
           setup_slack_ns=-0.017876 hold_slack_ns=-0.018044

Own checks of the same run: the floorplan checks (0 failed at each level), every figure of
``flat_timing.tcl`` (setup +0.52 ps, hold +0.71 ps at SS, +4.18 ps at FF, shift hold +4.18 ps at
FF), ``clock_tree.tcl`` (core insertion 545.7 ps, forwarded 643.1 to 645.8 ps, block skew 52.3 ps,
partition skew 45.7 ps), ``lane_skew.tcl`` (64 figures at the top, 16 at the partition, all within
the window), ``slvt_share.sh`` (4.53% partition, 22.94% top), the scan shift through every chain
and the equivalence of both routed netlists to their RTL.

Release 1.1, clean ``make signoff`` of commit e1eb0d8
-----------------------------------------------------

Release 1.1 lowers the block's power at TT on the workload from 454.0 to 372.7 mW
(``runs/power_recovery.rst``). The run below is ``make signoff SIGNOFF_FLAGS=--record`` from a
clean checkout of commit e1eb0d8 with an empty build folder, in a clone that stood beside the
folder of locked files, so ``lock`` compared them (3 of 3 items at both levels). With ``--record``
each run wrote its main figures into ``runs/signoff.csv``, which the release commit adds, and
``record`` had nothing to compare (N/A). The layouts are equal, netlist for netlist, to those of
trials V (partition) and Z (top).

On this machine (15 cores), ``make signoff`` took 2 hours 5 minutes and exited with status 0: the
build to views 14 minutes, the partition's sign-off 38 minutes and the top's 68 minutes, with ten
checks at a time in each, then the own checks, the scan shift through every chain and the
equivalence of both routed netlists in 5 minutes.

Partition::

  PASS  lock         3 of 3 items passed
  PASS  design       14 of 14 items passed
  PASS  bench        15 of 15 items passed
  PASS  coverage     3 of 3 items passed
          lines: 100 % (at least 90), 2678 of 2678 covered
  PASS  mutants      2 of 2 items passed
          all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent); see
               build/signoff/txcal_chan/mutants/mutants.csv
  PASS  gatesim      24 of 24 items passed
  PASS  size         2 of 2 items passed
  PASS  equiv        5 of 5 items passed
  PASS  rtl          6 of 6 items passed
  PASS  structure    6 of 6 items passed
  PASS  crossings    2 of 2 items passed
  N/A   frozen       0 of 0 items passed
  PASS  placement    4 of 4 items passed
  N/A   macros       0 of 0 items passed
  PASS  grid         7 of 7 items passed
  PASS  routing      5 of 5 items passed
  N/A   antenna      0 of 0 items passed
  PASS  power        3 of 3 items passed
          total: 73.58 mW on the run test=workload, mode func, corner TT
  PASS  ir           2 of 2 items passed
          drop/VDD: 0.53486 % (at most 0.8), 3.74 mV at clkbuf_leaf_5_clk_trunk_2
               (44.172, 20.79)
          drop/VSS: 0.58886 % (at most 0.8), 4.12 mV at clkbuf_leaf_4_clk_trunk_2
               (47.412, 12.42)
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  corners      11 of 11 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  slack        30 of 30 items passed
          setup/func/SS: 0.016118 ns (at least 0),
               g_lane[0].u_lane.u_nco.digit[25]$_DFF_P_/QN to
               g_lane[0].u_lane.u_rotator.low_r1[1][20]$_DFF_P_/D
          output_setup/func/SS: 0.003254 ns (at least 0),
               g_lane[0].u_lane.u_tx.tx_data[1]$_DFF_P_/QN to tx0_data[1]
          hold/func/SS: 0.021663 ns (at least 0), cfg_wdata[16] to
               cfg_wdata_q[16]$_DFF_P_/D
          output_hold/func/SS: 0.00305 ns (at least 0),
               g_lane[1].u_lane.u_tx.tx_data[0]$_DFF_P_/QN to tx1_data[0]
          hold/func/FF: 0.003727 ns (at least 0),
               g_lane[1].u_lane.u_delay.g_bank[0].data[16][21]$_DFF_P_/QN to
               g_lane[1].u_lane.u_delay.g_bank[1].data[16][21]$_DFF_P_/SI
  PASS  clocks       10 of 10 items passed
          port_skew/func/SS/clk: 0.014152 ns (at most 0.0339),
               g_lane[1].u_lane.u_delay.g_bank[0].data[17][10]$_DFF_P_/CLK at 0.2753,
               mean 0.2611; 0 of 273 port registers over
          slew/func/TT: 56.772 ps (at most 60),
               g_lane[0].u_lane.u_delay.g_bank[1].data[22][14]$_DFF_P_/CLK; 0 of 16183
               pins over
  PASS  electrical   13 of 13 items passed
          slew/func/TT: 0 pins over; worst output317/A 0.1868 ns (at most 0.32)
  PASS  sdc          20 of 20 items passed
  PASS  constrained  19 of 19 items passed
  PASS  exceptions   3 of 3 items passed
  N/A   rebuilt      0 of 0 items passed
  N/A   levels       0 of 0 items passed
  PASS  goals        2 of 2 items passed
          power_mw: 73.581 (at most 77)
  N/A   faults       0 of 0 items passed
  N/A   record       0 of 0 items passed
  figures: setup_slack_ns=0.003254 hold_slack_ns=0.00305 synth_cells=69224 die_area_um2=17748
           cell_area_um2=12612 power_mw=73.581
  SIGNOFF PASS txcal_chan: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
  faults, record

Top::

  PASS  lock         3 of 3 items passed
  PASS  design       14 of 14 items passed
  PASS  bench        17 of 17 items passed
  PASS  coverage     6 of 6 items passed
          lines: 99.896 % (at least 90), 3835 of 3839 covered; not rtl/apb_regs.sv:313,
               rtl/apb_regs.sv:314, rtl/corr_err.sv:284, rtl/corr_err.sv:285; see
               build/signoff/txcal/coverage/uncovered.txt
  PASS  mutants      2 of 2 items passed
          all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent); see
               build/signoff/txcal/mutants/mutants.csv
  PASS  gatesim      24 of 24 items passed
  PASS  size         2 of 2 items passed
          cells: 39690 cells (at most 1.05e+05), buffers and ties aside; 70000 planned
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  structure    7 of 7 items passed
  PASS  crossings    8 of 8 items passed
  N/A   frozen       0 of 0 items passed
  PASS  placement    4 of 4 items passed
  PASS  macros       15 of 15 items passed
  PASS  grid         7 of 7 items passed
  PASS  routing      5 of 5 items passed
  N/A   antenna      0 of 0 items passed
  PASS  power        5 of 5 items passed
          total: 372.7 mW on the run test=workload, mode func, corner TT
  PASS  ir           2 of 2 items passed
          drop/VDD: 0.63843 % (at most 1.2), 4.47 mV at clkbuf_2_0__f_clk_top (114.858,
               12.69)
          drop/VSS: 0.61043 % (at most 1.2), 4.27 mV at u_chan2 (264.816, 159.96)
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  corners      11 of 11 items passed
          cells/func: cells take 1.95 times as long at slow as at fast (over 1)
          cells/shift: cells take 1.95 times as long at slow as at fast (over 1)
  PASS  parasitics   3 of 3 items passed
  OPEN  slack        37 of 42 items passed
          setup/func/SS: 0.024722 ns (at least 0), u_corr.ref_digits[354]$_DFF_P_/QN to
               u_corr.partial[693]$_DFF_P_/D
          fail output_setup/func/SS: -0.018034 ns (at least 0), u_chan3/tx1_data[30] to
               tx7_data[30]; 264 of 302 endpoints miss, by 4.116 ns in all
          hold/func/SS: 0.027774 ns (at least 0), u_corr.ref_digits[187]$_DFF_P_/QN to
               u_corr.ref_digits[185]$_DFF_P_/SI
          fail output_hold/func/SS: -0.018277 ns (at least 0), u_chan1/tx1_data[0] to
               tx3_data[0]; 264 of 318 endpoints miss, by 3.674 ns in all
          fail output_setup/func/TT: -0.00684 ns (at least 0), u_chan3/tx1_data[30] to
               tx7_data[30]; 260 of 302 endpoints miss, by 1.244 ns in all
          fail output_hold/func/TT: -0.004647 ns (at least 0), u_chan1/tx1_data[0] to
               tx3_data[0]; 124 of 318 endpoints miss, by 0.1857 ns in all
          fail output_setup/func/FF: -0.001145 ns (at least 0), u_chan3/tx1_data[30] to
               tx7_data[30]; 105 of 302 endpoints miss, by 0.06335 ns in all
          hold/func/FF: 0.006643 ns (at least 0), u_apb_regs.access_addr[0]$_DFFE_PP_/QN
               to u_apb_regs.access_addr[2]$_DFFE_PP_/SI
  PASS  clocks       22 of 22 items passed
          port_skew/func/SS/clk: 0.027034 ns (at most 0.0339),
               u_smp_in.in_data[63]$_DFF_P_/CLK at 0.5161, mean 0.4891; 0 of 291 port
               registers over
          port_skew/func/SS/obs_clk: 0.0065618 ns (at most 0.1356),
               u_obs_capture.in_data[8]$_DFF_P_/CLK at 0.2581, mean 0.2646; 0 of 35 port
               registers over
          port_skew/func/SS/pclk: 0.0047037 ns (at most 0.5),
               u_apb_regs.req_wdata[10]$_DFFE_PP_/CLK at 0.1092, mean 0.1045; 0 of 82
               port registers over
          slew/func/TT: 32.483 ps (at most 60), u_cfg_bus.back_data[5]$_DFF_P_/CLK; 0 of
               8820 pins over
  PASS  electrical   13 of 13 items passed
          slew/func/TT: 0 pins over; worst port_offset[13]$_DFF_P_/D 0.1658 ns (at most
               0.32)
  PASS  sdc          22 of 22 items passed
  PASS  constrained  19 of 19 items passed
  PASS  exceptions   3 of 3 items passed
  N/A   rebuilt      0 of 0 items passed
  PASS  levels       1 of 1 items passed
  PASS  goals        5 of 5 items passed
          power_mw: 372.73 (at most 386)
  N/A   faults       0 of 0 items passed
  N/A   record       0 of 0 items passed
  figures: setup_slack_ns=-0.018034 hold_slack_ns=-0.018277 synth_cells=39942
           die_area_um2=1.1191e+05 cell_area_um2=7220.4 power_mw=372.73
  SIGNOFF OPEN txcal (not signed off): 28 passed; open: slack; not applicable: frozen, antenna,
  rebuilt, faults, record

The top's only open item is the lane window as its run times it through the partition's views,
the ``tool:`` row of ``signoff/pending``. It reads -18.0 and -18.3 ps at SS (release 1.0: -15.8
and -15.8 ps), and now also -1.1 ps of setup at FF, where release 1.0 met it; the flat timing,
which stands in for it, meets the window at both corners.

The own checks of the same ``make signoff`` all met their limits:

========================================  ==============================================
check                                     result
========================================  ==============================================
flat timing, func, SS                     setup +0.43 ps, hold +0.54 ps
flat timing, func, FF                     hold +4.18 ps
flat timing, shift, SS and FF             hold +22.84 ps and +4.18 ps
clock tree, top                           core insertion 552.2 ps, forwarded 645.4 to
                                          654.1 ps, block skew 59.0 ps
clock tree, partition                     skew 45.66 ps
lane skew, both levels, SS and FF         64 top and 16 partition figures within +-40 ps
SLVT share                                4.53% partition, 8.14% top
floorplan targets                         every item passed
scan shift                                4 chains of the partition, 20 of the top
equivalence of the routed netlists        both equivalent (the partition in two steps)
========================================  ==============================================

Release 1.0.1, clean ``make signoff`` of commit 989379a
-------------------------------------------------------

On this machine (15 cores), ``make signoff`` took 2 hours 14 minutes and exited with status 0:
the build to views 17 minutes, the partition's sign-off 39 minutes and the top's 73 minutes, with
ten checks at a time in each, then the own checks, the scan shift through every chain and the
equivalence of both routed netlists in 5 minutes. The clone stood apart from the folder of locked
files, so ``lock`` had nothing to compare (N/A) in both runs. In the runs with ``--record``, made
in the project's own checkout, ``lock`` passed (3 of 3 items) at both levels.

Partition::

  N/A   lock         0 of 0 items passed
  PASS  design       14 of 14 items passed
  PASS  bench        15 of 15 items passed
  PASS  coverage     3 of 3 items passed
          lines: 100 % (at least 90), 2659 of 2659 covered
  PASS  mutants      2 of 2 items passed
          all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent); see
               build/signoff/txcal_chan/mutants/mutants.csv
  PASS  gatesim      24 of 24 items passed
  PASS  size         2 of 2 items passed
  PASS  equiv        5 of 5 items passed
  PASS  rtl          6 of 6 items passed
  PASS  structure    6 of 6 items passed
  PASS  crossings    2 of 2 items passed
  N/A   frozen       0 of 0 items passed
  PASS  placement    4 of 4 items passed
  N/A   macros       0 of 0 items passed
  PASS  grid         7 of 7 items passed
  PASS  routing      5 of 5 items passed
  N/A   antenna      0 of 0 items passed
  PASS  power        3 of 3 items passed
          total: 79 mW on the run test=workload, mode func, corner TT
  PASS  ir           2 of 2 items passed
          drop/VDD: 0.5 % (at most 0.8), 3.5 mV at clkbuf_leaf_187_clk_trunk_2 (43.308,
               4.05)
          drop/VSS: 0.57529 % (at most 0.8), 4.03 mV at clkbuf_leaf_187_clk_trunk_2
               (43.308, 3.78)
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  corners      11 of 11 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  slack        30 of 30 items passed
          setup/func/SS: 0.008575 ns (at least 0),
               g_lane[1].u_lane.u_farrow.g_rail[0].b0_f5[3]$_DFF_P_/QN to
               g_lane[1].u_lane.u_farrow.g_rail[0].y_round_f6[11]$_DFF_P_/D
          output_setup/func/SS: 0.00333 ns (at least 0),
               g_lane[0].u_lane.u_tx.tx_data[1]$_DFF_P_/QN to tx0_data[1]
          hold/func/SS: 0.022682 ns (at least 0), u_track.active_freq_k3[8]$_DFF_P_/QN
               to u_settings.g_chain[3].freq_reg[8]$_DFF_P_/SI
          output_hold/func/SS: 0.002865 ns (at least 0),
               g_lane[1].u_lane.u_tx.tx_data[0]$_DFF_P_/QN to tx1_data[0]
          hold/func/FF: 0.004895 ns (at least 0), u_track.chain_k2[0]$_DFF_P_/QN to
               u_settings.g_chain[0].set_phase_reg[0]$_DFF_P_/SI
  PASS  clocks       10 of 10 items passed
          port_skew/func/SS/clk: 0.014071 ns (at most 0.0339),
               lane_reset_n[0]$_DFF_P_/CLK at 0.249, mean 0.2631; 0 of 273 port
               registers over
          slew/func/TT: 58.608 ps (at most 60),
               g_lane[0].u_lane.u_delay.line_data[40][7]$_DFF_P_/CLK; 0 of 16177 pins
               over
  PASS  electrical   13 of 13 items passed
          slew/func/TT: 0 pins over; worst meas_phase_err_q[14]$_DFF_P_/D 0.1939 ns (at
               most 0.32)
  PASS  sdc          20 of 20 items passed
  PASS  constrained  19 of 19 items passed
  PASS  exceptions   3 of 3 items passed
  N/A   rebuilt      0 of 0 items passed
  N/A   levels       0 of 0 items passed
  PASS  goals        1 of 1 items passed
  N/A   faults       0 of 0 items passed
  PASS  record       18 of 18 items passed
  figures: setup_slack_ns=0.00333 hold_slack_ns=0.002865 synth_cells=68523 die_area_um2=17748
           cell_area_um2=12331 power_mw=79
  SIGNOFF PASS txcal_chan: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt,
  levels, faults

Top::

  N/A   lock         0 of 0 items passed
  PASS  design       14 of 14 items passed
  PASS  bench        17 of 17 items passed
  PASS  coverage     6 of 6 items passed
          lines: 99.895 % (at least 90), 3816 of 3820 covered; not rtl/apb_regs.sv:313,
               rtl/apb_regs.sv:314, rtl/corr_err.sv:284, rtl/corr_err.sv:285; see
               build/signoff/txcal/coverage/uncovered.txt
  PASS  mutants      2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  size         2 of 2 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  structure    7 of 7 items passed
  PASS  crossings    8 of 8 items passed
  N/A   frozen       0 of 0 items passed
  PASS  placement    4 of 4 items passed
  PASS  macros       15 of 15 items passed
  PASS  grid         7 of 7 items passed
  PASS  routing      5 of 5 items passed
  N/A   antenna      0 of 0 items passed
  PASS  power        5 of 5 items passed
          total: 454 mW on the run test=workload, mode func, corner TT
  PASS  ir           2 of 2 items passed
          drop/VDD: 1.0259 % (at most 1.2), 7.18 mV at
               u_obs_capture.g_buffer[0].g_macro[3].u_regfile.u_macro (342.868, 29.904)
          drop/VSS: 1.0601 % (at most 1.2), 7.42 mV at
               u_obs_capture.g_buffer[0].g_macro[2].u_regfile.u_macro (328.612, 29.52)
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  corners      11 of 11 items passed
  PASS  parasitics   3 of 3 items passed
  OPEN  slack        38 of 42 items passed
          setup/func/SS: 0.012296 ns (at least 0), u_corr.ref_digits[351]$_DFF_P_/QN to
               u_corr.partial[690]$_DFF_P_/D
          fail output_setup/func/SS: -0.015766 ns (at least 0), u_chan3/tx0_data[1] to
               tx6_data[1]; 264 of 302 endpoints miss, by 3.278 ns in all
          hold/func/SS: 0.025024 ns (at least 0), u_corr.window[58]$_DFF_P_/QN to
               u_corr.window[62]$_DFF_P_/SI
          fail output_hold/func/SS: -0.015752 ns (at least 0), u_chan1/tx1_data[0] to
               tx3_data[0]; 264 of 318 endpoints miss, by 3.084 ns in all
          fail output_setup/func/TT: -0.005562 ns (at least 0), u_chan3/tx0_data[1] to
               tx6_data[1]; 241 of 302 endpoints miss, by 0.7674 ns in all
          fail output_hold/func/TT: -0.003166 ns (at least 0), u_chan1/tx1_data[0] to
               tx3_data[0]; 75 of 318 endpoints miss, by 0.07711 ns in all
          hold/func/FF: 0.002473 ns (at least 0), smp6_data[23] to
               u_smp_in.in_data[215]$_DFF_P_/D
  PASS  clocks       22 of 22 items passed
          port_skew/func/SS/clk: 0.021851 ns (at most 0.0339),
               u_smp_in.mark_valid[1]$_DFF_P_/CLK at 0.5178, mean 0.4959; 0 of 292 port
               registers over
          slew/func/TT: 42.319 ps (at most 60), u_cfg_bus.cfg_wdata[29]$_DFF_P_/CLK; 0
               of 8820 pins over
  PASS  electrical   13 of 13 items passed
          slew/func/TT: 0 pins over; worst _69584_/B1 0.1898 ns (at most 0.32)
  PASS  sdc          22 of 22 items passed
  PASS  constrained  19 of 19 items passed
  PASS  exceptions   3 of 3 items passed
  N/A   rebuilt      0 of 0 items passed
  PASS  levels       1 of 1 items passed
          txcal_chan: build/signoff/txcal_chan/report.json says PASS
  PASS  goals        4 of 4 items passed
  N/A   faults       0 of 0 items passed
  PASS  record       19 of 19 items passed
  figures: setup_slack_ns=-0.015766 hold_slack_ns=-0.015752 synth_cells=40266
           die_area_um2=1.1191e+05 cell_area_um2=7265.6 power_mw=453.99
  SIGNOFF OPEN txcal (not signed off): 28 passed; open: slack; not applicable: lock, frozen,
  antenna, rebuilt, faults

The top's only open item is the lane window as its run times it through the partition's views,
the ``tool:`` row of ``signoff/pending``, with the same figures as on release 1.0. Every figure of
both runs equals the record (``record``, 18 and 19 items), and no recorded figure went unmeasured.

The own checks of the same ``make signoff`` all met their limits, with release 1.0's figures:

========================================  ==============================================
check                                     result
========================================  ==============================================
flat timing, func, SS                     setup +0.48 ps, hold +0.07 ps
flat timing, func, FF                     hold +4.80 ps
flat timing, shift, SS and FF             hold +22.51 ps and +5.15 ps
clock tree, top                           core insertion 568.1 ps, forwarded 642.8 to
                                          655.3 ps, block skew 73.3 ps
clock tree, partition                     skew 47.43 ps
lane skew, both levels, SS and FF         64 top and 16 partition figures within +-40 ps
SLVT share                                4.36% partition, 9.97% top
floorplan targets                         every item passed
scan shift                                4 chains of the partition, 20 of the top
equivalence of the routed netlists        both equivalent
========================================  ==============================================

Partition, commit ceb1207 (closing)
-----------------------------------

Run with ``-j 6``, 53 minutes, beside the own checks::

  PASS  lock         2 of 2 items passed
  PASS  placement    4 of 4 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    6 of 6 items passed
  PASS  design       14 of 14 items passed
  PASS  grid         7 of 7 items passed
  PASS  lvs          7 of 7 items passed
  PASS  equiv        5 of 5 items passed
  PASS  crossings    2 of 2 items passed
  PASS  bench        15 of 15 items passed
  PASS  electrical   13 of 13 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  slack        30 of 30 items passed
          setup/func/SS: 0.008575 ns (at least 0), g_lane[1].u_lane.u_farrow.g_rail[0].b0_f5[3]$_DFF_P_/QN
               to g_lane[1].u_lane.u_farrow.g_rail[0].y_round_f6[11]$_DFF_P_/D
          hold/func/SS: 0.022682 ns (at least 0), u_track.active_freq_k3[8]$_DFF_P_/QN
               to u_settings.g_chain[3].freq_reg[8]$_DFF_P_/SI
          hold/func/FF: 0.004895 ns (at least 0), u_track.chain_k2[0]$_DFF_P_/QN
               to u_settings.g_chain[0].set_phase_reg[0]$_DFF_P_/SI
  PASS  corners      11 of 11 items passed
  PASS  routing      5 of 5 items passed
  PASS  coverage     3 of 3 items passed
          lines: 100 % (at least 90), 2659 of 2659 covered
  PASS  rtl          6 of 6 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  clocks       10 of 10 items passed
          port_skew/func/SS/clk: 0.014071 ns (at most 0.0339), lane_reset_n[0]$_DFF_P_/CLK at 0.249,
               mean 0.2631; 0 of 273 port registers over
          slew/func/TT: 58.608 ps (at most 60), g_lane[0].u_lane.u_delay.line_data[40][7]$_DFF_P_/CLK;
               0 of 16177 pins over
  PASS  sdc          20 of 20 items passed
  PASS  power        3 of 3 items passed
          total: 79 mW on the run test=workload, mode func, corner TT
  PASS  drc          3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  ir           2 of 2 items passed
          drop/VDD: 0.5 % (at most 0.8), 3.5 mV at clkbuf_leaf_187_clk_trunk_2 (43.308, 4.05)
          drop/VSS: 0.57529 % (at most 0.8), 4.03 mV at clkbuf_leaf_187_clk_trunk_2 (43.308, 3.78)
  PASS  mutants      2 of 2 items passed
  PASS  goals        1 of 1 items passed
  PASS  record       18 of 18 items passed
  figures: setup_slack_ns=0.00333 hold_slack_ns=0.002865 synth_cells=68523 die_area_um2=17748
           cell_area_um2=12331 power_mw=79
  SIGNOFF PASS txcal_chan: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The worst setup figure, 3.33 ps, is the lane window at the partition's ``tx`` ports; the item
above is the core clock's worst register path. The mutant check's three survivors are those
listed as equivalent or unobservable in ``runs/mutants.rst`` (a Booth digit, fraction powers
rewritten with the same value, and a stale live flag of the delay line). The clock slew at the
registers rose from 51.1 ps to 58.6 ps with the clock gates moved up the tree, and is 1.4 ps
inside its limit.

Top, commit ceb1207 (closing)
-----------------------------

Run with ``-j 6`` by ``make signoff`` after the partition's run, 120 minutes, of which the DRC
deck took most of the last hour::

  PASS  lock         2 of 2 items passed
  PASS  design       14 of 14 items passed
  PASS  bench        17 of 17 items passed
  PASS  coverage     6 of 6 items passed
          lines: 99.895 % (at least 90), 3816 of 3820 covered; not rtl/apb_regs.sv:313,
               rtl/apb_regs.sv:314, rtl/corr_err.sv:284, rtl/corr_err.sv:285
  PASS  mutants      2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  size         2 of 2 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  structure    7 of 7 items passed
  PASS  crossings    8 of 8 items passed
  N/A   frozen       0 of 0 items passed
  PASS  placement    4 of 4 items passed
  PASS  macros       15 of 15 items passed
  PASS  grid         7 of 7 items passed
  PASS  routing      5 of 5 items passed
  N/A   antenna      0 of 0 items passed
  PASS  power        5 of 5 items passed
          total: 454 mW on the run test=workload, mode func, corner TT
  FAIL  ir           2 of 3 items passed
          drop/VDD: 1.0259 % (at most 1.2), 7.18 mV at
               u_obs_capture.g_buffer[0].g_macro[3].u_regfile.u_macro (342.868, 29.904)
          drop/VSS: 1.0601 % (at most 1.2), 7.42 mV at
               u_obs_capture.g_buffer[0].g_macro[2].u_regfile.u_macro (328.612, 29.52)
          fail pending/*: nothing fails under the pending row txcal:ir: remove the row
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  corners      11 of 11 items passed
  PASS  parasitics   3 of 3 items passed
  OPEN  slack        38 of 42 items passed
          setup/func/SS: 0.012296 ns (at least 0), u_corr.ref_digits[351]$_DFF_P_/QN to
               u_corr.partial[690]$_DFF_P_/D
          fail output_setup/func/SS: -0.015766 ns (at least 0), u_chan3/tx0_data[1] to
               tx6_data[1]; 264 of 302 endpoints miss, by 3.278 ns in all
          hold/func/SS: 0.025024 ns (at least 0), u_corr.window[58]$_DFF_P_/QN to
               u_corr.window[62]$_DFF_P_/SI
          fail output_hold/func/SS: -0.015752 ns (at least 0), u_chan1/tx1_data[0] to
               tx3_data[0]; 264 of 318 endpoints miss, by 3.084 ns in all
          fail output_setup/func/TT: -0.005562 ns (at least 0), u_chan3/tx0_data[1] to
               tx6_data[1]; 241 of 302 endpoints miss, by 0.7674 ns in all
          fail output_hold/func/TT: -0.003166 ns (at least 0), u_chan1/tx1_data[0] to
               tx3_data[0]; 75 of 318 endpoints miss, by 0.07711 ns in all
          hold/func/FF: 0.002473 ns (at least 0), smp6_data[23] to u_smp_in.in_data[215]$_DFF_P_/D
          setup/shift/SS: 5.2948 ns (at least 0), scan_in[19] to u_chan3/scan_in[3]
          hold/shift/FF: 0.002473 ns (at least 0), smp6_data[23] to u_smp_in.in_data[215]$_DFF_P_/D
  FAIL  clocks       22 of 23 items passed
          port_skew/func/SS/clk: 0.021851 ns (at most 0.0339),
               u_smp_in.mark_valid[1]$_DFF_P_/CLK at 0.5178, mean 0.4959; 0 of 292 port registers
               over
          slew/func/TT: 42.319 ps (at most 60), u_cfg_bus.cfg_wdata[29]$_DFF_P_/CLK; 0 of 8820
               pins over
          port_skew/func/FF/clk: 0.01664 ns (at most 0.0339),
               u_lag_store.pin_addr[3]$_DFF_P_/CLK at 0.3255, mean 0.3089; 0 of 292 port registers
               over
          fail pending/*: nothing fails under the pending row txcal:clocks: remove the row
  PASS  electrical   13 of 13 items passed
  PASS  sdc          22 of 22 items passed
  PASS  constrained  19 of 19 items passed
  PASS  exceptions   3 of 3 items passed
  N/A   rebuilt      0 of 0 items passed
  FAIL  levels       1 of 2 items passed
          txcal_chan: build/signoff/txcal_chan/report.json says PASS
          fail pending/*: nothing fails under the pending row txcal:levels: remove the row
  PASS  goals        4 of 4 items passed
  N/A   faults       0 of 0 items passed
  FAIL  record       18 of 19 items passed
          fail wire_length_um: 4.9417e+05, recorded as 4.78e+05 (within 9.56e+03)
  figures: setup_slack_ns=-0.015766 hold_slack_ns=-0.015752 synth_cells=40266 die_area_um2=1.1191e+05
           cell_area_um2=7265.6 power_mw=453.99
  SIGNOFF FAIL txcal (not signed off): 25 passed; failed: ir, clocks, levels, record; open: slack;
  not applicable: frozen, antenna, rebuilt, faults

The run read the open items as they stood before it. The drop, the port registers and the levels
now pass, so their rows were taken out of ``signoff/pending``, and the lane window's row now gives
this run's figures and starts with ``tool:``. The record check compares the run's figures with
``runs/signoff.csv``, which still held the first pass's. A table of the project's own then
replaced it, with figures that a whole run does not all measure, and release 1.0.1 replaced that
with the sign-off command's own record (above). A second run of the four affected checks with the
new list, with ``--only slack,clocks,ir,levels`` and an output folder of its own, gave::

  OPEN  slack        38 of 42 items passed
  PASS  ir           2 of 2 items passed
  PASS  clocks       22 of 22 items passed
  PASS  levels       1 of 1 items passed
  SIGNOFF PARTIAL txcal (not signed off): 3 passed; open: slack

The record check cannot run alone, so it was not run again. The clean run of release 1.0.1 above
has since shown every check of the top passing but the lane window through the partition's views,
which stays open as a fault of the view format (``runs/closure.rst``). The flat timing of both levels,
run by ``make signoff`` after the two sign-off runs, meets the window, and every other own check
passed there too: the floorplan check, clock tree, lane skew at SS and FF, SLVT, the scan shift
through all 4 chains of the partition and all 20 of the block, and the equivalence of both routed
netlists to their RTL. ``make signoff`` took 195 minutes in all and ended with an error, since the
top's run failed.


First full pass
---------------

These were the whole runs on the layouts of the flow of commit eecf2fe (the partition's layout is
that of commit d1842c6, which eecf2fe leaves unchanged).

Partition, commit d1842c6
~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~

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
^^^^^^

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
