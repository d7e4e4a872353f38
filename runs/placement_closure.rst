Closing the core clock at placement
===================================

After the first placement the partition missed the core clock by 53 ps and the top by 781 ps
(first placement record). Three changes closed both levels at placement, at the slow corner with
ideal clocks, scan flip-flops, 5% derates and 20 ps uncertainty.

Partition
---------

The worst paths ran into the rotator's first multiply stage. The Farrow output register fed every
partial product, and the placer's buffering of that net cost about 270 ps. The RTL now Booth-encodes
the NCO's cosine and sine a stage ahead, keeps one copy of the saturated Farrow output per product
piece, splits rounding from saturation, and decodes configuration reads a cycle early (commit
eff3a0e). All results stayed bit-exact: the old and new lane units were compared over 400,000
outputs and their intermediate products. The latency grew from 21 to 22 cycles. Placed core clock
slack went from -103.7 to -50.7 ps.

The rest was lost between synthesis and placement: synthesis sized every stage to the period by its
own estimate, and placement then cost 40 to 55 ps on each full stage. Synthesis now aims 40 ps
inside the clock (b35f297), and the placement stage repairs setup on placement parasitics before
legalization, under the SLVT cap (02913ff). The partition then reached -14.5 ps with two failing
endpoints.

Top
---

With scan enable and test mode held by case analysis (5d6d079), synthesis built fast arithmetic
again, and the remaining misses were long wires (-670.8 ps, 246 endpoints):

==============================================  =========  ==========================================
path                                            slack ps   cause
==============================================  =========  ==========================================
``access_wdata`` to itself and to partition 3   -670.8     one register pulled between four partitions
``access_wdata`` to the top's settings           -488       west port to the middle of the band
lag store write data to its SRAM                -431       pin registers 150 um from the macro
``ref_capture.state`` to ``pin_addr``           -340       the same
``core_rst_n`` to ``meas_delay_err``            -274       one reset register across the die
``cfg_wdata`` into ``u_chan0``                  -140       40% port budget after a long route
==============================================  =========  ==========================================

The RTL now has transport stages of the configuration and measurement buses in front of each
partition, per-unit copies of the core reset of equal depth, staged capture and lag-store writes and
registered read selects (commit f951680, floorplan 5b4a814). The floorplan clips the macro halos and places the
APB slave, the configuration port stage, each partition's bus pin registers, the sample transport
registers and the SRAM pin registers at their pins. The top grew from 35,997 to 39,848 synthesized
cells.

========================  ==============  ===============
run                       core clock WNS  failing
========================  ==============  ===============
case analysis only        -670.8 ps       246 endpoints
+ RTL stages              -297.9 ps       107
+ placement repair        +46.3 ps        0 (the same flow on the RTL before the stages)
+ RTL stages and guides   +56.6 ps        0
========================  ==============  ===============

The correlator's partial-product stage is now the worst path, and it moved by about 15 ps between
placements. The lane window groups read about -83 ps (partition) and -101 ps (top) at this stage
because the forwarded clocks have no latency before the tree; they are judged after the clock tree.
Nothing was routed and hold was not judged.
