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

The design is **not signed off**. Release 1.1.4 (the design files of commit 9bb913e) is release
1.1.3 with one more repair of the crossings' reset handshake: an APB access that waited for the
register crossing to restart was never answered when a second short APB reset came while the
first one's handshake was ending. Release 1.1.3 had repaired seven functional faults of release
1.1.2 at the ports: the tracking loop's drop rule, also where a start took a capture buffer before
its previous result was judged, the register crossing's resets, lane alignment and lane start with
a muted chain, and a one-cycle idle read of `MEAS_STATUS` before a result, together with the sign
of the top flow's scan-output hold margin (`runs/fault_repairs.rst`). Release 1.1.4 laid out the
top again, and its partition equals release 1.1.3's. A clean `make signoff` of commit 9bb913e on
this machine gave SIGNOFF PASS for the partition and SIGNOFF OPEN for the top, and every own check
passed, with every lane bit within its 40 ps window at the top's pins at SS and FF. Two items of
the top stay open in `signoff/pending`, both marked `tool:`. The lane window through the
partition's Liberty views is met by the flat timing of both levels, which stands in for it. The
top's benches catch 12 of 20 mutants in control logic against the bar of 14 (27 of 30 over all
modules, limit 26), and the sign-off tool cannot try a survivor at the top's size, since each of
its proofs stops at 20 s of processor time. The own proofs of `make mutant-proofs` stand in: three
of the eight survivors change no output of the smallest unit of the top that holds them, which
makes 15 of 20 (`runs/mutants.rst`). `runs/signoff_runs.rst` holds the runs' excerpts.

Releases are named by their commit; the repository holds no tag.

| release | commit | contents |
|---|---|---|
| 1.0 | af93d6d | the layouts of commit ceb1207, their views, lane pin order and skew table, integration notes |
| 1.0.1 | 989379a | release 1.0's layouts and views, with the sign-off record (`runs/signoff.csv`) written by the sign-off command and the documents put right |
| 1.1 | 98e90ce | power at TT on the workload 372.7 mW against 454.0 mW (-17.9%): the delay line in two gated banks, the SRAM clocks gated by their enables, the clock trees built around the gates; the design files of commit e1eb0d8, whose clean `make signoff` wrote `runs/signoff.csv`; its flat setup margin on the lane window at SS (+0.43 ps) fell 0.05 ps short of release 1.0's |
| 1.1.1 | a706991 | release 1.1 with the top's lane port buffers BUFx6f in place of BUFx4f and a minimum output delay of +45 ps at the core-clock scan outputs in the flow's SDC, which gave the flow's hold repair 45 ps more slack there, not less (`runs/lane_margin.rst`); block power 373.8 mW; the design files of commit 9575078, whose clean `make signoff` wrote `runs/signoff.csv` |
| 1.1.2 | 3a97fb3 | release 1.1.1 with the lane window kept out of the top's timing repairs, 10 ps more hold asked of the flow at the sample inputs and the routed-layout ECO at the top (`runs/lane_margin.rst`); top SLVT share 17.29% against 22.94%, block power 374.1 mW; the design files of commit 83ffda5, whose clean `make signoff` wrote `runs/signoff.csv` |
| 1.1.3 | b61d1e7 | release 1.1.2 with seven functional repairs at the ports (`runs/fault_repairs.rst`), the scan-output hold margin with its sign, and both levels laid out again, the partition with a scripted ECO on its routed layout; top SLVT share 12.39%, block power 375.2 mW, the top's control mutant bar missed (12 of 20 against 14); the design files of commit 9545d88, whose clean `make signoff` wrote `runs/signoff.csv` |
| 1.1.4 | d3901da | release 1.1.3 with the register and capture crossings frozen while a second reset waits to be sent (`runs/fault_repairs.rst`), the top laid out again; top SLVT share 6.94%, block power 374.7 mW, the top's mutant bar a `tool:` item with own proofs standing in (15 of 20); the design files of commit 9bb913e, whose clean `make signoff` wrote `runs/signoff.csv` |

Release 1.1.4 is built by `make` from commit 9bb913e; release 1.1.3 stays buildable from commit
9545d88, release 1.1.2 from commit 83ffda5, and release 1.0.1 from its commit. `runs/signoff.csv`
is release 1.1.4's record. `make
views` builds each level's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC by mode, and
`doc/integration.rst` says what each is good for.

Release 1.1 changed the RTL for power (the delay line and the SRAM wrappers, each commit with its
reason from the power breakdown of release 1.0). The outline and the partition's starting
utilization stay as frozen at RTL freeze (die 423.792 x 264.060 um, 111,907 um2, 1.605:1). An RTL
change needs a reason from a report, a review or a failing test, written in its commit.

Release 1.1.4 meets every limit that release 1.1.2 met but the top's control mutant bar in the
tool's count, now a `tool:` item at 15 of 20 with the own proofs. Against release 1.1.3 the top's core setup is +28.5 ps
(+26.9), its hold at FF +7.4 ps (+5.6), its SLVT share 6.94% (12.39%), the core insertion 563.6 ps
(565.3) and the block takes 374.7 mW (375.2); the top's static drop rose to 0.632% on VDD and
0.721% on VSS (0.581% and 0.614%), within its 1.2% share, and its hold at SS fell to +25.5 ps
(+28.3). Against release 1.1.2 some figures of release 1.1.3 moved the wrong way within their
limits and stay so: the partition's hold at FF is +1.56 ps (+3.73), the flat hold at FF +2.3 ps
(+3.4), the forwarded insertion up to 665.0 ps (644.2) and the partition's VDD drop 0.573%
(0.535%). The partition takes 74.1 mW, above the 62 mW that four delay-line banks
were expected to give: four banks need 70.03% of the frozen partition's core at the start, and two
banks fit (`runs/power_recovery.rst`).

## Targets

Measured figures are those of release 1.1.4, the layouts of commit 9bb913e, routed and extracted,
with 5% derates and one corner per session: the own checks `tests/flat_timing.tcl`,
`tests/clock_tree.tcl`, `tests/lane_skew.tcl`, `tests/slvt_share.sh` and
`flow/txcal_chan/outline.tcl`, the clean `make signoff` of commit 9bb913e recorded in
`runs/signoff_runs.rst` and `runs/signoff.csv`, and the testbench's `workload` run.

| target | specification | measured | where |
|---|---|---|---|
| core clock, partition | 678 ps | met: setup +3.47 ps at SS (lane outputs; core registers +18.3 ps); hold +4.1 ps at SS (lane outputs), +1.56 ps at FF; shift hold +1.56 ps at FF | partition sign-off |
| core clock, block, flat | 678 ps | met: setup +0.7 ps at SS; hold +1.9 ps at SS, +2.3 ps at FF; shift mode hold +20.3 ps at SS, +2.4 ps at FF | `flat_timing.tcl` |
| core clock, top through the partition's views | 678 ps | met: setup +28.5 ps at SS; hold +25.5 ps at SS, +7.4 ps at FF | top sign-off |
| samples moved per core cycle | at least 8 | 8.000 | bench run `workload` |
| latency, smp pins to tx pins, zero delay | at most 23 cycles | 22 | bench run `workload` |
| correlator, 16 lags over 1,024 samples | at most 4,200 cycles | 4,061 | bench run `workload` |
| lane bit to clock at the top's pins | +-40 ps at SS and FF | -30.1 / +19.3 ps at SS, -17.7 / +10.4 ps at FF, every lane (`doc/lane_skew_table.rst`) | `lane_skew.tcl` |
| lane bit to clock at the partition's pins | +-40 ps | -27.7 / +17.1 ps at SS, -16.1 / +8.8 ps at FF | `lane_skew.tcl`, partition sign-off |
| lane window through the partition's views | +-40 ps | setup -13.4 ps, hold -12.4 ps at SS; -4.1 / -0.7 ps at TT; met at FF (open, `tool:`; the flat lane skew above stands in) | top sign-off |
| core insertion delay | 650 ps | 563.6 ps | `clock_tree.tcl` |
| forwarded insertion delay | 765 ps | 656.8 to 665.0 ps | `clock_tree.tcl` |
| skew in a partition | 60 ps (plan 50 ps) | 44.8 ps | `clock_tree.tcl` |
| skew across the block | 120 ps | 54.7 ps | `clock_tree.tcl` |
| port registers from their mean | 33.9 ps (5% of the period) | 23.1 ps at SS, 19.9 ps at FF top; 18.3 ps partition | sign-off `clocks` |
| clock slew at registers | 60 ps at TT | 55.5 ps partition, 35.5 ps top | sign-off `clocks` |
| SLVT share | at most 25% of cells | 4.59% partition, 6.94% top | `slvt_share.sh` |
| partition starting utilization | 68% | 68.94% of the fixed core | `outline.tcl` |
| die outline | about 1.6:1 | 423.792 x 264.060 um, 1.605:1, fixed | `flow/txcal/outline.tcl` |
| synthesized cells | 62,000 partition, 35,000 top | 69,547 partition, 40,197 top | sign-off `size` |
| static IR drop | 0.8% partition, 1.2% top, 2% in all | 0.573% VDD, 0.568% VSS partition; 0.632% VDD, 0.721% VSS top | sign-off `ir` |
| power, workload at TT | at most 386 mW block (goal of release 1.1) | 74.1 mW a partition, 374.7 mW the block (release 1.0: 79.0 and 454.0 mW; release 1.1.3: 74.1 and 375.2 mW) | sign-off `power` |
| routing layers | M1-M6 partition, M1-M7 top | routed so, 0 router markers at both levels | sign-off `routing` and `drc` |
| coverage, lines and branches | 90% | 100% partition; 99.9% of lines and branches top | sign-off `coverage` |
| mutants caught, all and control logic | 26 of 30, 14 of 20 | 28 and 18 partition; 27 and 12 top (open, `tool:`; 15 of 20 with the own proofs of survivors) | sign-off `mutants`, `make mutant-proofs` |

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
of each routed netlist to its RTL, and last the sign-off tool's mutant checks at both levels and
the own proofs of the top's mutant survivors (`make mutant-proofs`). It
ends with a line `N passed, M failed`. The steps run in three lanes side by side (function,
mutants, layout). On this machine, with an empty home folder, a clean clone of commit 8287a1a
(release 1.1's design but for the last two commits to `rtl/` and `flow/`) took 31 minutes
51 seconds beside a whole sign-off run (19 passed, 0 failed), and one of commit 1da142b (release
1.0.1) 30 minutes 7 seconds alone. A clean clone of commit 9575078 (release 1.1.1's design) took 32 minutes
35 seconds beside a whole sign-off run, on an earlier machine, and one of commit ef395a8 (release
1.1.2's design and record) about 25 minutes alone on this machine (19 passed, 0 failed each).
A clean clone of commit 5e0244c took 45 minutes 43 seconds beside a partial sign-off run of the
top (19 passed, 0 failed). A clean clone of commit efedf06 (release 1.1.3's design) took 66 minutes 30 seconds beside
the clean `make signoff` of commit 9545d88 (19 passed, 0 failed). A clean clone of commit 695271f
(release 1.1.4's design with its records) took 56 minutes beside the clean `make signoff` of
commit 9bb913e (20 passed, 0 failed).

`make` builds both levels to GDS and writes each level's hand-off views into `build/views/`
(GDS, LEF, Liberty for each corner, netlist, SPEF and SDC). `make signoff` does that from a clean
checkout, then runs the `signoff` command at both levels and the own checks; on this machine
(15 cores) it took 2 hours 50 minutes for commit 9bb913e, with a CI run beside it, 2 hours 29
minutes for commit 9545d88, with the CI run and layout trials
beside it, and 1 hour 53 minutes for commit 83ffda5 (1 hour 7 minutes for commit 9575078 and
2 hours 5 minutes for commit e1eb0d8 on earlier machines). The tools needed are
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
