First placement of both levels
==============================

Both levels were placed at full size on the flow's first floorplans (commit 4d36dd0 of the flow,
with the RTL of that afternoon), at the slow corner with ideal clocks, 20 ps setup uncertainty, 5%
derates and scan flip-flops in place. The partition ran alone, and the top on the placed
partition's abstract.

===================  =====================  =====================
figure               ``txcal_chan``         ``txcal``
===================  =====================  =====================
outline              94.608 x 189.540 um    425.520 x 264.600 um (1.61:1)
utilization          67.9% at floorplan     16% of the core outside macros
placed cells         71,129                 43,872 own
SLVT share           5.0%                   12.5%
core clock WNS       -52.7 ps               -781.5 ps
core clock TNS       -3.7 ns                -304.8 ns
lane window WNS      -83 ps                 -101 ps
===================  =====================  =====================

The lane window misses are the forwarded clock's missing latency. Before the clock tree the
generated clock at ``tx<k>_clk`` arrives at time zero, while each bit carries the clock-to-output
and the balanced port stage (about 100 ps). They are judged after the tree.

In the partition the worst paths run from the Farrow output and the NCO's cosine into the first
stage of the rotator's multipliers: the Farrow output register fans out to every partial product,
and the placer's buffering of that net took about 270 ps. The fix is in the RTL: copies of the
register per consumer group, and the product split over one more stage, which the latency budget
allows (21 of 23 cycles used).

In the top the worst paths are long wires, not logic:

- ``u_apb_regs.req_seen`` to ``access_wdata`` (-781 ps): the core side of the APB crossing was
  spread over the die.
- The configuration write data and address run from the APB logic at the west edge to partition 3
  at the east edge, about 400 um, in one cycle.
- ``u_lag_store``'s write data register sat about 150 um from its SRAM.
- The correlator's product stage and the error detector's divider and squaring step, built slowly
  because synthesis had given up on the clock (see the first synthesis record).

The next top run adds a register stage of the configuration and measurement buses in front of each
partition, a write stage next to the lag SRAMs, placement guides for the APB and SRAM interface
logic, and the corrected synthesis constraints.

Nothing was routed, and no clock tree was built. Hold was not judged.
