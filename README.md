# TXCAL

TXCAL is the transmit delay and phase calibration block of a TDD radio front-end ASIC, in ASAP7 at
1474.56 MHz. It takes 32 transmit chains from the precoder on eight interleaved sample lanes, gives
each chain an integer and a Farrow fractional delay and a phase rotation, and sends them to the
converter die as eight double data rate lanes with forwarded clocks. A coupler observation path
measures each chain against its own reference samples and closes a delay and phase tracking loop
per chain. Software reaches it over APB3.

The block has two levels. The channel partition `txcal_chan` (two lanes, eight chains) is hardened
once and placed four times along the north edge. The top `txcal` holds the sample transport, the
observation capture, the correlator, the error detector, the APB port and all 14 SRAMs in the south
band.

![Routed top level](runs/txcal_final.png)

The design is **not signed off**. One `make signoff` from a clean checkout of commit 83ffda5, with
an empty build folder, built both levels to GDS and views and read **SIGNOFF PASS** for the
partition and **SIGNOFF OPEN** for the top. The top's one open item is the lane window as timed
through the partition's Liberty views, which can carry no common clock path between a lane bit and
its clock (a fault of the view format, listed with `tool:` in `signoff/pending`). The project's
flat timing of both levels stands in for it, and every lane bit is within its 40 ps window at the
top's pins at SS and FF. Every own check of that run passed. `runs/signoff_runs.rst` holds the
run's excerpts, and `runs/closure.rst` and `runs/power_recovery.rst` the causes and fixes of each
miss.

Releases are named by their commit; the repository holds no tag.

| release | commit | contents |
|---|---|---|
| 1.0 | af93d6d | the layouts of commit ceb1207, their views, lane pin order and skew table, integration notes |
| 1.0.1 | 989379a | release 1.0's layouts and views, with the sign-off record (`runs/signoff.csv`) written by the sign-off command and the documents put right |
| 1.1 | 98e90ce | power at TT on the workload 372.7 mW against 454.0 mW (-17.9%): the delay line in two gated banks, the SRAM clocks gated by their enables, the clock trees built around the gates; the design files of commit e1eb0d8, whose clean `make signoff` wrote `runs/signoff.csv`; its flat setup margin on the lane window at SS (+0.43 ps) fell 0.05 ps short of release 1.0's |
| 1.1.1 | a706991 | release 1.1 with the top's lane port buffers BUFx6f in place of BUFx4f and a minimum output delay of +45 ps at the core-clock scan outputs in the flow's SDC, which gave the flow's hold repair 45 ps more slack there, not less (`runs/lane_margin.rst`); block power 373.8 mW; the design files of commit 9575078, whose clean `make signoff` wrote `runs/signoff.csv` |
| 1.1.2 | 3a97fb3 | release 1.1.1 with the lane window kept out of the top's timing repairs, 10 ps more hold asked of the flow at the sample inputs and the routed-layout ECO at the top (`runs/lane_margin.rst`); top SLVT share 17.29% against 22.94%, block power 374.1 mW; the design files of commit 83ffda5, whose clean `make signoff` wrote `runs/signoff.csv` |

`main` builds the design of release 1.1.2. Release 1.0.1 stays buildable from its commit. `make
views` builds each level's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC by mode, and
`doc/integration.rst` says what each is good for.

Release 1.1 changed the RTL for power (the delay line and the SRAM wrappers, each commit with its
reason from the power breakdown of release 1.0). The outline and the partition's starting
utilization stay as frozen at RTL freeze (die 423.792 x 264.060 um, 111,907 um2, 1.605:1). An RTL
change needs a reason from a report, a review or a failing test, written in its commit.

Release 1.1.2 meets every limit that release 1.0 met, with at least its lane window margins (flat
setup +0.52 ps against +0.48 ps, hold +0.71 ps against +0.07 ps at SS). The top's flow no longer
lets its timing repairs chase the lane window miss that only the partition's views show (the
`tool:` row): in release 1.1.1 the repair after the clock tree sized the whole top for it and
raised the top's SLVT share to the 25% cap. The share is now 17.29%, above release 1.1's 8.14%,
because the global route repair sizes the whole top for the core paths that miss there. Some
figures moved the wrong way within their limits (`runs/lane_margin.rst`): the partition's hold at
FF is +3.73 ps against +4.90 ps in release 1.0; the top's hold at FF is +2.3 ps against +5.6 ps
in release 1.1.1 and the flat hold at FF +3.4 ps against +4.18 ps; the block skew is 60.3 ps
against 52.3 ps; and the block takes 374.1 mW against release 1.1's 372.7 mW. Through the
partition's views the lane window misses at FF too (-1.1 ps of setup), on the same `tool:` row,
which a clean run of release 1.1.1's design with sign-off 1.6d confirmed with the same figures.
The partition takes 73.6 mW, above the 62 mW that four delay-line banks were expected to give:
four banks need 70.03% of the frozen partition's core at the start, and two banks fit
(`runs/power_recovery.rst`).

## Targets

Measured figures come from the clean `make signoff` of commit 83ffda5 (release 1.1.2), routed and
extracted, with 5% derates and one corner per session: the own checks `tests/flat_timing.tcl`,
`tests/clock_tree.tcl`, `tests/lane_skew.tcl`, `tests/slvt_share.sh` and
`flow/txcal_chan/outline.tcl`, the whole sign-off runs recorded in `runs/signoff_runs.rst`, and
the testbench's `workload` run.

| target | specification | measured | where |
|---|---|---|---|
| core clock, partition | 678 ps | met: setup +3.25 ps at SS; hold +3.05 ps at SS, +3.73 ps at FF; shift hold +3.73 ps at FF | partition sign-off |
| core clock, block, flat | 678 ps | met: setup +0.52 ps at SS; hold +0.71 ps at SS, +3.4 ps at FF; shift mode hold +22.84 ps at SS, +3.4 ps at FF | `flat_timing.tcl` |
| samples moved per core cycle | at least 8 | 8.000 | bench run `workload` |
| latency, smp pins to tx pins, zero delay | at most 23 cycles | 22 | bench run `workload` |
| correlator, 16 lags over 1,024 samples | at most 4,200 cycles | 4,061 | bench run `workload` |
| lane bit to clock at the top's pins | +-40 ps at SS and FF | -31.3 / +19.5 ps at SS, -18.9 / +10.3 ps at FF, every lane (`doc/lane_skew_table.rst`) | `lane_skew.tcl` |
| lane bit to clock at the partition's pins | +-40 ps | -28.9 / +17.0 ps at SS, -17.3 / +8.7 ps at FF | `lane_skew.tcl`, partition sign-off |
| lane window through the partition's views | +-40 ps | setup -17.9 ps, hold -18.0 ps at SS; -6.8 / -4.6 ps at TT; setup -1.1 ps at FF (open, `tool:`; the flat lane skew above stands in) | top sign-off |
| core insertion delay | 650 ps | 549.7 ps | `clock_tree.tcl` |
| forwarded insertion delay | 765 ps | 639.2 to 644.2 ps | `clock_tree.tcl` |
| skew in a partition | 60 ps (plan 50 ps) | 45.7 ps | `clock_tree.tcl` |
| skew across the block | 120 ps | 60.3 ps | `clock_tree.tcl` |
| port registers from their mean | 33.9 ps (5% of the period) | 22.5 ps at SS, 23.5 ps at FF top; 14.2 ps partition | sign-off `clocks` |
| clock slew at registers | 60 ps at TT | 56.8 ps partition, 34.6 ps top | sign-off `clocks` |
| SLVT share | at most 25% of cells | 4.53% partition, 17.29% top | `slvt_share.sh` |
| partition starting utilization | 68% | 68.66% of the fixed core | `outline.tcl` |
| die outline | about 1.6:1 | 423.792 x 264.060 um, 1.605:1, fixed | `flow/txcal/outline.tcl` |
| synthesized cells | 62,000 partition, 35,000 top | 69,224 partition, 39,942 top | sign-off `size` |
| static IR drop | 0.8% partition, 1.2% top, 2% in all | 0.535% VDD, 0.589% VSS partition; 0.63% VDD, 0.64% VSS top | sign-off `ir` |
| power, workload at TT | at most 386 mW block (goal of release 1.1) | 73.6 mW a partition, 374.1 mW the block with the four partitions (release 1.0: 79.0 and 454.0 mW; release 1.1: 73.6 and 372.7 mW) | sign-off `power` |
| routing layers | M1-M6 partition, M1-M7 top | routed so, 0 router markers at both levels | sign-off `routing` |
| coverage, lines and branches | 90% | 100% partition; 99.9% of lines and branches top | sign-off `coverage` |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | the self-checking testbench, the four-state check and the macros' behavioural models |
| `model/` | the bit-accurate reference model, the Farrow coefficient design and their tests |
| `constraints/` | SDC by level (`txcal_chan`, `txcal`) and mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, scan, lane output stage, placement, clock tree and view scripts, as hooks of OpenROAD-flow-scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `designs/`, `design.json` | the design descriptions of the partition and the top |
| `doc/` | specification, interface, design review, lane pin order |
| `runs/` | run records and the table of runs |
| `tests/` | CI, the own timing, clock, lane, SLVT, scan and routed checks, test inputs in `tests/cases/` |

## Building and testing

The test command is `make ci`. It runs the model's tests, the sign-off tool's `lock`, `design`,
`bench` and `coverage` checks at both levels, the four-state reset check, the flow at full size
through detailed routing at both levels (one partition serves all four instances), the early
sign-off checks on each placed DEF, the floorplan and scan target check, the lane pin order
check, the placed and routed checks (router DRC markers and negative slack against
`signoff/pending`), the scan shift through every chain of both routed netlists, the equivalence
of each routed netlist to its RTL, and last the sign-off tool's mutant checks at both levels. It
ends with a line `N passed, M failed`. The steps run in three lanes side by side (function,
mutants, layout). On this machine, with an empty home folder, a clean clone of commit 8287a1a
(release 1.1's design but for the last two commits to `rtl/` and `flow/`) took 31 minutes
51 seconds beside a whole sign-off run (19 passed, 0 failed), and one of commit 1da142b (release
1.0.1) 30 minutes 7 seconds alone. A clean clone of commit 9575078 (release 1.1.1's design) took 32 minutes
35 seconds beside a whole sign-off run, on an earlier machine, and one of commit ef395a8 (release
1.1.2's design and record) about 25 minutes alone on this machine (19 passed, 0 failed each).

`make` builds both levels to GDS and writes each level's hand-off views into `build/views/`
(GDS, LEF, Liberty for each corner, netlist, SPEF and SDC). `make signoff` does that from a clean
checkout, then runs the `signoff` command at both levels and the own checks; on this machine
(15 cores) it took 1 hour 53 minutes for commit 83ffda5, with another such run beside it for its first hour (1 hour 7 minutes for commit 9575078 and 2 hours 5 minutes for commit e1eb0d8 on earlier machines). The tools needed are
the installed `signoff` command, the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Verilator,
OpenROAD (pictures) and Python 3 with numpy and pytest. `build/` holds every generated file.

`make pin-order` writes the lane pin order for the converter die, `doc/lane_pin_order.rst`, from
the routed top. It fails, and writes nothing, when the routed order is not the one that the pin
scripts place. After `make signoff`, `make lane-skew-table` writes the per-lane skew table at SS
and FF (`runs/lane_skew.csv`, `doc/lane_skew_table.rst`) from the own lane skew checks of both
levels, `make ir-map` draws the top's static drop per cell from its sign-off run, and
`make power-breakdown` splits each level's power at TT on the workload by unit and kind from the
sign-off runs (`runs/power_breakdown_1.0.rst`, `runs/power_breakdown_1.1.rst`).
`doc/integration.rst` holds the integration notes: the views and what each is good for, supply,
clocks, resets, scan, the constraints by mode, port timing, power and what is open.

The sign-off command times the top through the partition's Liberty views, which carry no common
clock path between a lane bit and its forwarded clock, so its lane window item stays open
(`tool:` in `signoff/pending`). The flat timing of both levels (`tests/flat_timing.tcl`) and the
lane skew check (`tests/lane_skew.tcl`), both run by `make signoff`, stand in for it.

The block's specification is `doc/spec.rst` with `doc/interface.rst`; `doc/design_review.rst` keeps
the review findings and what covers each.
