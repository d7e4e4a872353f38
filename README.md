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

The design is **not signed off**. Both levels are routed to GDS with their views and have been
through a whole sign-off run; every miss stands in `signoff/pending` with its figure, and
`runs/signoff_runs.rst` holds the runs' excerpts and says what failed and why.

The RTL is frozen as of commit f951680, the last change to `rtl/`, and the outline with it (die
423.792 x 264.060 um, 111,907 um2, 1.605:1). From now on an RTL change needs a reason from a
report, a review or a failing test, written in its commit.

## Targets

Measured figures come from the layouts of commit eecf2fe (the partition's is that of commit
d1842c6, which eecf2fe leaves unchanged), routed and extracted, with 5% derates and one corner
per session: the own checks `tests/flat_timing.tcl`, `tests/clock_tree.tcl`, `tests/lane_skew.tcl`,
`tests/slvt_share.sh` and `flow/txcal_chan/outline.tcl`, the whole sign-off runs recorded in
`runs/signoff_runs.rst`, and the testbench's `workload` run.

| target | specification | measured | where |
|---|---|---|---|
| core clock, partition | 678 ps | setup met (+3.37 ps); hold missed by 0.027 ps at FF on one scan path (pending) | partition sign-off |
| core clock, block, flat | 678 ps | met: setup +0.61 ps at SS; hold +1.17 ps at SS, +0.57 ps at FF; shift mode hold +15.39 ps at SS, +0.57 ps at FF | `flat_timing.tcl` |
| samples moved per core cycle | at least 8 | 8.000 | bench run `workload` |
| latency, smp pins to tx pins, zero delay | at most 23 cycles | 22 | bench run `workload` |
| correlator, 16 lags over 1,024 samples | at most 4,200 cycles | 4,061 | bench run `workload` |
| lane bit to clock at the top's pins | +-40 ps at SS and FF | -30.83 / +19.39 ps at SS, -17.89 / +10.33 ps at FF, every lane (`runs/lane_skew.csv`) | `lane_skew.tcl` |
| lane bit to clock at the partition's pins | +-40 ps | -28.28 / +16.89 ps at SS, -16.37 / +8.75 ps at FF; window met at every corner | `lane_skew.tcl`, partition sign-off |
| core insertion delay | 650 ps | 568.0 ps | `clock_tree.tcl` |
| forwarded insertion delay | 765 ps | 642.0 to 648.9 ps | `clock_tree.tcl` |
| skew in a partition | 60 ps | 58.67 ps (over the plan's 50 ps budget) | `clock_tree.tcl` |
| skew across the block | 120 ps | 73.0 ps | `clock_tree.tcl` |
| clock slew at registers | 60 ps at TT | 56.9 ps partition, 47.8 ps top | sign-off `clocks` |
| SLVT share | at most 25% of cells | 4.45% partition, 9.04% top | `slvt_share.sh` |
| partition starting utilization | 68% | 68.03% of the fixed core | `outline.tcl` |
| die outline | about 1.6:1 | 423.792 x 264.060 um, 1.605:1, fixed | `flow/txcal/outline.tcl` |
| synthesized cells | 62,000 partition, 35,000 top | 68,523 partition, 40,521 top | sign-off `size` |
| static IR drop | 0.8% partition, 1.2% top | 0.58% partition; 2.38% VDD and 1.55% VSS top, missed (register files 0.94%) | sign-off `ir` |
| power, workload at TT | | 79.07 mW a partition, 454.1 mW the block with the four partitions | sign-off `power` |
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
ends with a line `N passed, M failed`.

`make` builds both levels to GDS and writes each level's hand-off views into `build/views/`
(GDS, LEF, Liberty for each corner, netlist, SPEF and SDC). `make signoff` does that from a clean
checkout, then runs the `signoff` command at both levels and the own checks. The tools needed are
the installed `signoff` command, the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Verilator,
OpenROAD (pictures) and Python 3 with numpy and pytest. `build/` holds every generated file.

`make pin-order` writes the lane pin order for the converter die, `doc/lane_pin_order.rst`, from
the routed top. It fails, and writes nothing, when the routed order is not the one that the pin
scripts place.

The block's specification is `doc/spec.rst` with `doc/interface.rst`; `doc/design_review.rst` keeps
the review findings and what covers each.
