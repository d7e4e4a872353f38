First synthesis
===============

The first synthesis of both levels ran at 678 ps on the slow corner, LVT first, with SLVT barred,
registers kept under their names and the clock gates kept (commits up to b7a1534). We counted the
cells against the plan and chose the lane count.

=============  ===========  ===========  ===========  ==========================================
level          planned      synthesized  registers    note
=============  ===========  ===========  ===========  ==========================================
``txcal_chan`` 62,000       68,418       16,639       estimate missed by 2 ps
``txcal``      35,000 own   30,975 own   7,265        estimate missed by 674 ps (see below)
=============  ===========  ===========  ===========  ==========================================

The partition came out 10% over the plan, well under the 110,000 cells that sign-off handles in
one level, so we keep two lanes per partition (``LANES_PER_CHAN`` = 2). One lane per partition
would put the filter centre at 16 cycles and the latency at 29 cycles against 23. The planned
partition size is corrected to the synthesized count. By unit, a lane holds about 7,500 cells of
delay window, 14,700 of Farrow, 4,500 of rotator and 4,000 of NCO and sine table.

The top's figure is not yet a fair count. Synthesis read the bound on ``test_mode`` (then a free
input with ``set_max_delay -ignore_clock_latency``) as a path that could never meet the core clock,
declared the clock out of reach and relaxed every path, so the correlator's products were built as
ripple-carry adders (worst path ``u_corr.partial`` to ``u_corr.product_im``, 1,077 ps). A trial
with the bound left out met 678 ps by the estimate, with 36,452 cells. The functional constraints
now hold ``scan_en`` and ``test_mode`` low by case analysis (commit 5d6d079), and the shift mode
times the scan paths.
