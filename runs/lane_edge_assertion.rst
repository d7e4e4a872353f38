Lane edge pairing in the testbench
==================================

Each lane's data and slot are timed against its forwarded clock with a multicycle of 0 for setup
and -1 for hold from ``clk`` (recorded in runs, lane window edge pairing). That compares each bit
with the lane clock edge of the same instant, which is right only while one ``clk`` edge launches
both the clock edge and the word that it frames. The divider is a register of its own beside the
33 output registers, so timing analysis takes this pairing on trust. We added the assertion
``lane_edge_pairing`` to ``tb/txcal_tb.sv``, one instance per lane, and named it in the written
reason of the multicycle in both functional constraint files.

The assertion is sampled at the falling core edge, where each pin holds what the last rising edge
launched. It judges a lane from 16 core cycles after the core reset input is released:

- until its first word the lane is quiet, with clock, slot and data low
- the first word leaves with its slot marker and with the first rising clock edge
- from then on the clock is high on the even words counted from the first one (chains 0 and 2)
  and low on the odd ones, so it toggles at every core edge that sends a word

It reads only the pins and its own count of words, not the latency that the testbench measures,
so it also runs in the partition's bench and on netlists. A failure line names the lane, the core
cycle and the rule that failed, once per lane until the next core reset.

Runs
----

We ran ``tests/bench.sh`` before and after the change, and ``tests/bench_case.sh`` on two cases
in ``tests/cases``. The script applies a case to a copy of ``rtl/``, builds the bench on the copy
and passes only if the bench fails with the given text (here ``lane edge pairing: lane``).

- ``lane_tx_divider_late.patch`` puts one more register between the divider and ``tx_clk``, so the
  clock leaves one core cycle after its word.
- ``lane_tx_divider_early.patch`` passes data and slot through one more register, so the clock
  leaves one core cycle before its word.

Processor time is the sum over the twelve runs, four at a time, on a machine that other jobs were
also loading.

=============================  ===========  ==============  ==========================================
bench                          runs passed  processor time  first failure of lane 0
=============================  ===========  ==============  ==========================================
before, aee7342                12 of 12     38.2 s          --
with the assertion, 9a96306    12 of 12     40.2 s          --
divider one cycle late         0 of 12      39.5 s          first word with the forwarded clock low
divider one cycle early        0 of 12      38.7 s          forwarded clock rose without the first word
=============================  ===========  ==============  ==========================================

From the late case, run workload (all eight lanes fail alike)::

    ERROR at 189.162 ns: lane edge pairing: lane 0 cycle 278: first word after alignment (slot 1, data 0x029bfcae) left with the forwarded clock low
    ERROR at 189.162 ns: lane edge pairing: lane 7 cycle 278: first word after alignment (slot 1, data 0x0c5a0d6e) left with the forwarded clock low
    ERROR at 363.408 ns: forwarded clock of lane 0 is 1 while chain 1 is sent
    BENCH FAIL 16 errors in test workload

From the early case::

    ERROR at 189.162 ns: lane edge pairing: lane 0 cycle 278: forwarded clock rose without the first word and its slot marker
    ERROR at 190.518 ns: forwarded clock of lane 0 is 1 while chain 1 is sent

In the passing runs the assertion judged 17,224 to 632,200 lane words a run, after 8 alignments
(7 in run contention, whose lane 7 gets no marker run, 40 in run align and 24 in run core_reset,
which reset the core again). The twelve runs of the bench before and after the change, side by
side and three times over, took 36.4 s and 36.8 s on average, so the spread in the table is the
machine's load. Sign-off's bench check passed 17 of 17 items and noted that the runs took 44 s in
all, over its guide of 40 s. The mutant record gives 27.7 s for the same check. We did not repeat
it before the change.

The monitor's older phase check caught both cases too, in every run. In the late case it fired one
marker run after the assertion, at 363.408 ns, because its chain reference waits for the measured
latency, and after a core reset it followed one core cycle later. It does not judge a word sent
before the clock first rises, which is the late case's first word. The early case also moved the
measured latency from 22 to 23 cycles.

Not covered
-----------

- The assertion checks which core edge launches each pin, at zero delay. The 40 ps window at the
  pins, with the divider's clock-to-output and the port buffers, is left to timing analysis and
  the lane skew script.
- After a realignment chain 0 may fall on a falling edge ("TXCAL interface", section Lane
  output). The assertion then checks only one clock edge per word, not which chains the rising
  edges carry.
- A lane is not judged while the core reset input is low and for 16 core cycles after it rises.
  The monitor's quiet check covers the lane going quiet.
- Only the top's bench was run on the RTL. The partition's bench and the netlist runs use the same
  testbench and pins, but were not run for this change.
- The two cases are run by hand and are not part of CI.
