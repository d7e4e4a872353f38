First full pass to GDS
======================

Both levels went from the trial netlist through scan stitching, clock trees, routing, fill and
GDS, and through a whole sign-off run each. The partition is hardened once and its routed views
serve all four instances. Flow runs are pinned at 4 threads and repeat exactly. Figures are at SS
with extracted parasitics unless a line says otherwise.

Partition clock tree
--------------------

The trunk runs from the clock pin to the core centre as three dont_touch buffers, and the
builder builds below it. Our first script gave the builder a list of nets to build on (the
trunk's last net and the 72 clock gates' outputs). With such a list it builds each net alone and
does not balance the gated branches against the rest.

========================================  ==========  ===========  ===========
tree (partition, after the tree)          min (ps)    mean (ps)    max (ps)
========================================  ==========  ===========  ===========
list of nets, gated registers             227.9       322.3        363.8
list of nets, other registers             222.3       242.7        382.6
builder from the port, no trunk           199.9       216.9        243.3
trunk, builder below it (kept)            236.1       250.3        264.5
========================================  ==========  ===========  ===========

The builder keeps a dont_touch trunk and starts below it when it is given no list, so the script
does that. On the routed partition the spread is 45.3 ps against the 60 ps limit, and the mean
latency behind the clock pin is 266.9 ps (274.1 ps with the SDC's driving cell on the clock port), which the partition's views carry to the top.

Netlist names
-------------

The first routed partition failed sign-off's netlist checks, equivalence, gate simulation and
power, all at one line::

  ERROR: Cannot add cell `\clk_lane0' because a signal with the same name was already created

The clock scripts had given a buffer and its output net the same name, which DEF allows and
Verilog does not. The other timer then also dropped the parasitics of those nets. Buffers are now
named ``*_buf`` in both clock scripts.

Electrical misses of the partition
----------------------------------

The next whole run of the partition failed three items, each fixed in the flow:

- scan enable slew at 19 flop SE pins, 0.3355 ns against 0.32 ns. Repair now keeps slew and
  load 20% inside the Liberty limits (``SLEW_MARGIN``, ``CAP_MARGIN``).
- the four ``scan_out`` ports driven straight from the last flop of each chain, with no port
  buffer. The stitch script puts a buffer beside each scan output port, also at the top.
- clock slew at typical of 60.9 ps against 60 ps at 14 clock pins. The builder now aims at
  50 ps at the slow corner.

Register files at the top
-------------------------

The top's router stopped on the first pass with unrouted nets and 2,776 markers left after six
rounds on M4 and M5 (1,390 metal spacing, 624 shorts and 408 end-of-line keep-outs on M4 among
them), all at the pin columns of the eight register files.

A register file's signal pins are 24 nm squares at its west edge, 24 nm from the macro's own
supply bars on M4, every 0.144 um. Facing west with the pin column under an M5 track, the router
dropped vias into the pins and their pads touched the bars. Each change was tried at the full
flow, where each run takes about 15 minutes:

=====================================  ==================
register file placement                router markers
=====================================  ==================
R0, pin column on an M5 track          2,776
R0, half an M5 pitch off the tracks    41
MY, pins toward the capture logic      0
MY, half an M5 pitch off the tracks    0
=====================================  ==================

The register files are now mirrored like the SRAMs west of the correlator, with no offset. A run
with the SRAM grid's M5 straps three times as far apart left the global-route overflow where it
was (54,648 tracks at the first pass against 48,809), so the straps stay.

Top timing after routing
------------------------

The first routed top missed the core clock by 430 ps at the lag store's write data, with 24
buffers on a 6 um connection, and by up to 332 ps on the partitions' read data. Global routing
of the south band starts with an overflow of about 49,000 tracks and ends at about 300, so long
nets detour and repair buffers them. That run also balanced the top's registers to a partition
latency of 287 ps, 20 ps more than the partition's routed views give now. The run on this
commit's flow meets the core clock in the flat timing of both levels (+0.95 ps at SS). The
margin is thin and changed by hundreds of ps between runs with small differences, so the south
band's congestion stays the top's main risk.

Scan in the shift mode
----------------------

The first flat run of the shift mode missed hold by 337 ps on the paths from the APB registers
into the core. The shift SDC timed the three clocks as one, while their trees are built apart
(the core tree arrives about 340 ps after the APB tree). In shift every register takes its scan
input and each chain stays on one clock, so these paths capture nothing: they now keep the
functional mode's bound without a hold check, and so do the reset ports. The flow's own SDC
leaves scan enable and test mode free, so that the layout repairs hold on the shift paths too.

Results of this commit's flow
-----------------------------

Flat timing reads both routed netlists with each level's SPEF, every cell at 5% derates
(``tests/flat_timing.tcl``); the clock and lane figures are from ``tests/clock_tree.tcl`` and
``tests/lane_skew.tcl``.

===========================================  ===================  ===================
figure                                       partition            top, flat
===========================================  ===================  ===================
standard cells after routing (no fill, taps)  74,516               57,880 own
router markers                               0                    0
setup WNS, func, SS (ps)                     +11.8 (sign-off)     +0.95
hold WNS, func, SS / FF (ps)                 +3.4 (sign-off)      -1.15 / +2.67
hold WNS, shift, SS / FF (ps)                met (sign-off)       +15.18 / +2.74
core insertion, latest register (ps)         298.9 (274.1 mean)   526.2 (limit 650)
forwarded insertion (ps)                     379.4 to 387.5       614.4 to 623.7 (765)
skew (ps)                                    45.3 (limit 60)      58.9 (limit 120)
lane bit to clock, SS, early / late (ps)     -30.7 / +16.54       -33.15 / +19.05
lane bit to clock, FF, early / late (ps)     -17.02 / +8.83       -18.47 / +10.45
SLVT share                                   4.21%                7.33%
===========================================  ===================  ===================

The hand-off table of every lane at both corners and edges is ``lane_skew.csv`` here. Every bit
is within 40 ps of its clock at the pins. The 20 ps setup and 8 ps hold uncertainty that the
sign-off adds leave tx0_slot 1.15 ps early at SS in the flat run.

Not run or not checked
----------------------

- The flat timing of the top reads the SRAMs by their typical views, derated by 10%, so paths
  through them are estimates.
- The scan shift simulation has no cell delays, so it checks the chains' connections, order,
  length and inversion, not their timing, which the shift mode's sign-off covers.
- The equivalence check at the top holds scan enable and test mode at 0 and runs without its
  glitch and crossing rule, which the three clocks rule out.
