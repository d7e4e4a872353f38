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

![Placed top level](runs/txcal_placed.png)

The design is **not signed off**. It is placed at both levels; clock trees, routing and the whole
sign-off run come next, and every open item stands in `signoff/pending`.

## Targets

Measured figures come from commit 3ffdb29 and its flow run (placement at the slow corner with ideal
clocks, 5% derates, 20 ps uncertainty and scan flip-flops), and from the testbench's `workload` run.

| target | specification | measured | where |
|---|---|---|---|
| core clock, partition | 678 ps | met at placement, +23.2 ps | `runs/placement_closure.rst` |
| core clock, top | 678 ps | met at placement, +65.8 ps | `runs/placement_closure.rst` |
| samples moved per core cycle | at least 8 | 8.000 | bench run `workload` |
| latency, smp pins to tx pins, zero delay | at most 23 cycles | 22 | bench run `workload` |
| correlator, 16 lags over 1,024 samples | at most 4,200 cycles | 4,061 | bench run `workload` |
| lane bit to clock at the pins | +-40 ps at SS and FF | not measured: needs the clock tree (edge pairing shown, `runs/lane_edge_pairing.rst`) | |
| insertion delay | 650 ps core, 765 ps forwarded | not measured: no clock tree yet | |
| skew | 60 ps partition, 120 ps block | not measured: no clock tree yet | |
| SLVT share | at most 25% of cells | 5.3% partition, 8.5% top | floorplan target check |
| partition starting utilization | 68% | 68.2% (94.176 x 188.460 um) | floorplan target check |
| die outline | about 1.6:1 | 423.792 x 264.060 um, 1.60:1 (not frozen) | flow run |
| synthesized cells | 62,000 partition, 35,000 top | 68,523 partition, 39,775 top | `runs/first_synthesis.rst` |
| static IR drop | 1.2% partition, 0.8% top | not measured: no routed layout yet | |
| routing layers | M1-M6 partition, M1-M7 top | set in the flow, nothing routed yet | floorplan target check |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | the self-checking testbench, the four-state check and the macros' behavioural models |
| `model/` | the bit-accurate reference model, the Farrow coefficient design and their tests |
| `constraints/` | SDC by level (`txcal_chan`, `txcal`) and mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, scan, lane output stage and placement scripts, as hooks of OpenROAD-flow-scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `designs/`, `design.json` | the design descriptions of the partition and the top |
| `doc/` | specification, interface, design review |
| `runs/` | run records and the table of runs |
| `tests/` | CI and bench scripts, test inputs in `tests/cases/` |

## Building and testing

The test command is `make ci`. It runs the model's tests, the sign-off tool's `lock`, `design` and
`bench` checks at both levels, the four-state reset check, the flow through placement at both
levels, the early sign-off checks on each placed DEF, the floorplan and scan target check, and the
placed slack check against `signoff/pending`, and last the sign-off tool's mutant checks at both
levels. It ends with a line `N passed, M failed`.

`make` alone builds both levels through placement. The tools needed are the installed `signoff`
command, the synthesis, layout and simulation tools named in `tools/README.rst`,
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Verilator, OpenROAD (pictures) and
Python 3 with numpy and pytest. `build/` holds every generated file.

The block's specification is `doc/spec.rst` with `doc/interface.rst`; `doc/design_review.rst` keeps
the review findings and what covers each.
