TXCAL specification
===================

TXCAL calibrates the transmit delay and phase of 32 transmit chains of the
front-end ASIC, in ASAP7 at 1474.56 MHz. Samples from the precoder enter on the
south edge, pass through a per-chain integer delay, a Farrow fractional delay
and a phase rotator, and leave on the north edge as eight double data rate
lanes, each with its own forwarded clock. A coupler observation path on the
east edge lets the block compare each chain with its own reference samples,
and a tracking loop per chain turns that comparison into new delay and phase
settings. Software reaches the block over APB3 on the west edge.

We build it as two levels. The channel partition is hardened once and placed
four times in a row along the north edge. The top holds the sample transport,
the observation path, the register port and all 14 SRAM macros in a band along
the south edge.

==============  =====================  =============  ===================================================
level           instances              planned cells  contents
==============  =====================  =============  ===================================================
``txcal_chan``  ``u_chan0`` to         62,000 each    two lanes (eight chains), chain settings, tracking
                ``u_chan3``                           loop, configuration slave
``txcal``       top                    35,000 own     sample input and transport, reference and
                                                      observation capture, correlator, error detector,
                                                      measurement sequencer, APB port, 14 SRAMs
==============  =====================  =============  ===================================================

The ports, registers, number formats, lane arithmetic, the outcome of requests
that meet and the effect of each reset are given in the note "TXCAL
interface", which is part of this specification. This note covers the
structure, the budgets, the floorplan and clocking, power and test.

Sizing parameter
----------------

``LANES_PER_CHAN`` in the package sets the lanes per partition. It is 2. The
RTL accepts 1, but then one lane interleaves eight chains, the filter centre
moves from 8 to 16 cycles, the latency becomes 29 cycles against 23, and the
block moves only 4 samples a cycle against 8. We keep 2 while a partition
synthesizes under about 110,000 cells, which is the most that sign-off handles
in one level. If the first synthesis lands far from 62,000 cells, the planned
size is corrected and the design is neither padded nor cut. The parameter is a
package constant and is not overridden on a hardened instance.

Clocks, resets and modes
------------------------

==============  ===============================  ===========  ==========  ================================================
clock           source                           frequency    SDC period  registers
==============  ===============================  ===========  ==========  ================================================
``clk``         radio PLL, pin at the southwest  1474.56 MHz  678 ps      all but those below
                corner
``tx<k>_clk``   ``clk`` divided by 2 in the      737.28 MHz   1,356 ps    none, forwarded with lane k (k = 0..7)
                partition, generated clock
``obs_clk``     observation ADC                  368.64 MHz   2,712 ps    observation input registers, write side of
                                                                          the observation SRAMs
``pclk``        APB                              100 MHz      10,000 ps   APB slave and its side of the register crossing
==============  ===============================  ===========  ==========  ================================================

The SDC periods are rounded down to the picosecond (1474.56 MHz is 678.2 ps).
``obs_clk`` and ``pclk`` are asynchronous to ``clk`` and to each other. The
forwarded clocks are synchronous to ``clk``. We assume that ``obs_clk`` is
frequency-locked to the radio reference with an unknown phase, which the time
stamps below rely on.

Resets
~~~~~~

Each domain has its own reset (``rst_n``, ``obs_rst_n``, ``presetn``). It is
asserted asynchronously and released through a two-stage reset synchronizer in
its domain. ASAP7 scan flops have no asynchronous reset, so the other
registers are reset synchronously.

The core reset is synchronized once in the top and reaches the four partitions
and the top's own units through pipeline registers of equal depth, one copy
for each unit so that no single register drives the whole die. All lanes leave
reset in the same cycle, and a partition's ``rst_n`` is synchronous to ``clk``.

Where two domains share a handshake (the register crossing, capture start and
done), each side also runs a reset handshake with the other, so that each
side's reset of the crossing lasts until the other side has seen it:

- A side whose domain is in reset raises a request. The other side
  acknowledges it at the edge at which it clears its own crossing registers.
- A side clears its crossing registers only while it sees the other side's
  request or the acknowledge of its own, so the other side is held and cannot
  take the clearing for a transfer. Clearing sets every toggle it sends, and
  the synchronizer and copy of every toggle it receives, to zero, the value
  that the sender clears its toggle to.
- While its own request waits for the acknowledge and it sees no request of
  the other side, a side freezes its crossing registers. It sends no toggle
  and takes none. A side that sees the other side's request clears and
  acknowledges also while its own request waits, so two requests raised
  together are both answered.
- A side releases its request once its domain is out of reset and the
  acknowledge has come, and runs again once the acknowledge has fallen. A
  request is raised only while no acknowledge is seen. A reset that comes
  while the released request's acknowledge is still seen is kept, and raises
  the request once that acknowledge has fallen. The crossing stays frozen
  from that reset until the new request is answered, so no transfer leaves
  in the cycle between the acknowledge's fall and the new request, and the
  domain does not count as out of reset in that cycle.
- The other side's request passes a two-stage synchronizer and then at least
  one more register before it ends that side's clear, while a toggle passes
  only its two-stage synchronizer. A toggle cleared at the edge that releases
  the request has therefore settled before the receiving side runs again.
- A domain in reset does not see the other side's request, so a crossing
  restarts only once both of its domains are out of reset.

The core side of the register crossing acts on the APB side's request four
core cycles after its synchronizer. The request leaves the APB side at a later
``pclk`` edge than the commit of a write that completed before ``presetn``
fell, and both pass two-stage synchronizers, so the core sees the request at
most one cycle before the commit and has applied the commit within the next
three. The handshakes need no relation between the three clocks, only that the
clocks of both sides of a crossing run while a reset is handled. What each
reset does alone at the ports is given in "TXCAL interface", section Resets.

Modes
~~~~~

There are two modes, ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are 1 by case analysis, and ``clk``, ``obs_clk`` and ``pclk``
run at 10 ns. ``test_mode`` holds the reset synchronizer outputs inactive and
drives the test enable of each clock gate together with ``scan_en``.

Data flow
---------

A lane carries one complex sample (16-bit I and Q) per core cycle and
interleaves four chains in the order 0, 1, 2, 3, each at 368.64 MSps. Lane k
is lane k mod 2 of partition k / 2 and carries chains 4k to 4k+3. All chains
start their symbols on the same sample index, so a symbol start arrives as a
run of four marked samples, chain 0 first.

The release of the core reset has no fixed relation to the precoder's
interleave. Each lane's 2-bit chain counter is therefore set by the fourth
sample of a run of four or more marked samples, which is chain 3. Until the
first such run has passed, the lane sends zeros, holds its forwarded clock low
and applies no setting. A later run of four that does not start on chain 0
realigns the lane and is counted in ``LANE_STATUS``. A shorter run keeps the
count, so a chain sent with valid low at its symbol starts leaves the other
chains' numbers alone. A sample with valid low enters the lane as zero. The
top's reference tap keeps its own copy of each lane's counter by the same
rule.

Lane units
~~~~~~~~~~

Each partition holds two lanes, each a column of these units.

- ``lane_delay`` is a register delay line that holds the last 21 samples of
  each chain (15 samples of delay and the six-sample window), with the slot
  marker beside each sample. For each output it reads a whole window w[0..5]
  at one integer delay d. A change of d therefore cannot give a window with
  samples from two delays. The line is split into two banks of 40 stages, one
  for the even and one for the odd cycles of the interleave. Each bank shifts
  only in its own cycles, behind its own clock gate. Each bank then holds two
  chains, and stage 2m of this cycle's bank holds this cycle's chain's sample
  m samples back. A two-way select in front of the taps picks the bank. The gates are open in reset, so
  every valid bit clears.
- ``lane_farrow`` is the Farrow interpolator, cubic in the fraction, with four
  branches of six taps on I and Q. It uses the centred fraction v = mu - 1/2.
  Branches 0 and 2 are symmetric and take the pre-add w[i] + w[5-i], branches
  1 and 3 are antisymmetric and take w[i] - w[5-i]. The powers of v are
  computed per chain when a setting becomes active, not in the data path, so
  the branch outputs are multiplied in parallel rather than by Horner's rule.
  With mu = 0 the output is w[2] and as mu approaches 1 it approaches w[3], so
  a carry of the fraction into the integer delay is seamless.
- ``lane_nco`` holds a 32-bit phase accumulator per chain and the quarter-wave
  table ``lane_sine_rom`` of 1,025 entries. The phase path runs ahead of the
  data, so its depth adds no latency. The table is held unsigned because
  S[1024] = 32768 does not fit s16, and the quadrant logic applies the sign.
- ``lane_rotator`` multiplies the sample by the cosine and sine, rounds and
  saturates to 16 bits.
- ``lane_tx`` holds the output registers for 32 data bits and the slot marker,
  the divide-by-2 register that makes ``tx<k>_clk``, and the PRBS-15 training
  generator. The output registers run on ``clk``, so the data change on both
  edges of the forwarded clock. After alignment the lane starts with the
  first chain 0 output at or after the first output that carries a marker of
  any chain, and the divider with it, so the clock rises with chains 0 and 2
  also while chain 0 is muted.

The training word 0x8000_7FFF in chain 0's slot contains a run of 16 zeros. A
PRBS-15 sequence has no run of zeros longer than 14, so the word cannot appear
in the other three slots, and the converter can find chain 0 after any
realignment even when the clock phase has changed. The arithmetic of the lane
units is given in "TXCAL interface", section Lane arithmetic.

Partition control
~~~~~~~~~~~~~~~~~

- ``chan_settings`` holds a shadow and an active copy of each chain's delay,
  phase and frequency word. Software and the tracking loop write the shadow
  copy. When a marked sample enters the lane, the chain's whole shadow copy is
  taken as a snapshot. It becomes active at the output whose centre sample,
  read with the old integer delay, is the marked sample. That output is
  computed entirely with the new setting, window included, and carries the
  slot marker. Each later stage switches when that output reaches it.
- ``chan_track`` is one loop filter shared by the eight chains. For a result
  of chain c it writes shadow = active - gain x (measurement - set point). The
  sign gives negative feedback, because a later signal measures larger and its
  delay must shrink. The update is taken from the active copy, so results that
  arrive before the next marker replace one another instead of adding up. The
  chain's pending flag stays set until the update is active.
- ``chan_cfg`` is the slave of the configuration bus. It takes the requests
  that decode to the partition's own chains and lanes by ``chan_id``.

The snapshot rule has these consequences:

- A symbol never mixes two settings, and the slot marker goes out once, at
  unchanged spacing.
- When the integer delay grows by n, the n outputs after the marker repeat the
  last samples of the old symbol. When it shrinks by n, n samples are skipped.
  Both fall in the new symbol's cyclic prefix.
- A snapshot goes active at most d + 2 = 17 chain samples after it is taken
  and leaves the lane 10 cycles later, within 20 chain samples. Markers of one
  chain are at least 24 chain samples apart, so one snapshot per chain is in
  flight at a time.

A result is dropped when the chain's settings changed after its measurement
started, or when a software write was still waiting to go active at its start,
and software wins a write in the same cycle as a result. Starts and results
carry their capture buffer on the measurement bus, and ``chan_settings`` keeps
a drop flag per chain and buffer, so each of the two measurements in flight is
judged on its own. The exact update, clamp and frequency integrator are given
in "TXCAL interface", section Tracking loop.

Each partition port is registered inside the partition except the lane
outputs, which come straight from ``lane_tx``.

Top units
~~~~~~~~~

- ``smp_in`` holds the input registers at the south pins, one transport
  register per lane at the partition's south edge, and the reference tap. The
  reference is the observed chain taken here, before any delay or rotation, so
  a measurement sees the programmed correction plus the analog path.
- ``ref_capture`` stores 1,024 samples of the observed chain, one every four
  cycles, into one of two buffers of two 256x64 SRAMs.
- ``obs_capture`` stores 1,024 observation samples in the ``obs_clk`` domain,
  two to a 64-bit word, into one of two buffers of four two-clock 128x64
  macros. Start and done cross between ``clk`` and ``obs_clk`` by toggle
  synchronizers and carry the buffer index and a capture number. A done that
  does not match the outstanding start is dropped.
- ``corr`` forms the 16 lag sums R[k].
- ``lag_store`` keeps the 16 lags of all 32 chains in two 256x64 SRAMs,
  readable over APB.
- ``corr_err`` finds the peak lag, the fraction from the peak and its
  neighbours and the phase of the peak by CORDIC, runs the checks and sends a
  result on the measurement bus. It runs once per correlation, so iterative
  datapaths are enough.
- ``meas_seq`` runs one measurement for each software write of a chain number.
  Software switches the coupler to that chain's antenna first. A buffer is
  free again only 8 cycles after the error detector has finished with its
  capture. By then the partition has judged the result against the buffer's
  drop flag, four cycles after a start on the same bus would have reached that
  flag, so two measurements in flight never share a buffer and a start never
  overtakes the result of its buffer.
- ``apb_regs`` is the APB3 slave in ``pclk`` with a request and acknowledge
  crossing to ``clk``. Core registers are reached through it, and partition
  registers through ``cfg_bus``. The configuration bus crosses up to 300 um of
  the south band to reach partition 3, so it has a shared stage at the
  register port, two transport stages and a pin stage in front of each
  partition, and its answers return through two stages. A partition read takes
  13 core cycles from request to done. The measurement bus has one transport
  stage and a pin stage per partition.

Time stamps
~~~~~~~~~~~

A chain-sample counter in ``clk`` advances once every four cycles at a fixed
phase from the core reset, and is read at the observed lane's chain-0 slot. All
four chains of one sample index therefore get the same count, and the count
of the first reference sample is kept with the capture. A sample counter in
``obs_clk`` is latched at the first observation sample and returns with done.
Their difference, less the common offset, corrects the peak lag, so the
synchronizer's choice of ``obs_clk`` edge does not move the result.

With ``obs_clk`` frequency-locked and chain 0 of every lane in the same cycle,
the origins of the two counters differ by one amount that is common to all
chains. The common offset register holds it.
It becomes invalid after a core or an observation reset, and the first
measurement after that only sets it and sends no result.

Note that the offset also takes in the crossing latency of the capture that
set it. After a reset, the common part of the measured delays can therefore
move by one chain sample. The chains stay aligned with each other, but the
loop moves all of them together, so software should choose set points that
keep the delays at least one sample inside the 0 to 15.999 range.

Correlator budget
~~~~~~~~~~~~~~~~~

R[k] sums obs[n+k] x conj(ref[n]) over n = 0 to 1008, the longest run for
which all 16 lags stay inside a 1,024-sample capture. Four complex MACs per
cycle take four lags per pass over the data:

- 4 passes x 1,009 products = 4,036 cycles,
- 164 cycles of the 4,200-cycle budget remain for pipeline fill, SRAM read
  latency and writing the last lags.

Each SRAM's read data is registered next to the macro before it goes anywhere
else. The access alone takes 218 ps in the kit's view (240 ps derated), so the
register gives the route across the band to the correlator a cycle of its own.
A second register after the buffer and macro select keeps the select out of
the route. Writes into the capture and lag SRAMs are staged once next to their
macros, and a lag store read waits for both staged and arriving writes.

The lag sums need 42 bits. Each product term has a magnitude of at most
2 x 2^30 = 2^31, and 1,009 of them stay below 1,024 x 2^31 = 2^41. Scaling by
2^-10 brings the sum into s32 without overflow (the largest is 1,009 x 2^21,
under 2^31). The sums are scaled, not wrapped, so a strong capture cannot
alias into a false peak.

A capture takes 4,096 cycles at the chain rate. With two buffers a capture
overlaps the previous correlation, so a measurement can finish about every
4,200 cycles (2.85 us), or every 8,300 cycles (5.6 us) when the two run in
turn. The refusal rules and the checks on a result are given in "TXCAL
interface", section Measurement.

Memories
~~~~~~~~

=====================  ======================  =====  ============  ===================  ==================================
use                    macro                   count  size (um)     clocks               arrangement
=====================  ======================  =====  ============  ===================  ==================================
observation capture    ``fakeregfile_128x64``  8      8.36 x 33.6   write ``obs_clk``,   2 buffers x 4 macros, two samples
                                                                    read ``clk``         a word
reference capture      ``fakeram_256x64``      4      16.72 x 42.0  ``clk``              2 buffers x 2 macros, two samples
                                                                                         a word
lag results            ``fakeram_256x64``      2      16.72 x 42.0  ``clk``              word chain x 16 + lag, I and Q
=====================  ======================  =====  ============  ===================  ==================================

Each macro sits behind a wrapper (``sram_256x64``, ``regfile_128x64``) with its
read data registered. The wrapper clocks each macro port through a clock gate
enabled by that port's enable, because the macros' Liberty views charge their
clock energy on every edge whatever the enable. The read data register stays
on the free clock, since in the lag store it is a port register of the APB
read path and has to arrive with the other port registers. The kit's Verilog model of ``fakeregfile_128x64`` has one
clock and one address, unlike its LEF with ``wclk``, ``rclk`` and separate read
and write addresses, so we write our own simulation model. Both macros have
only a typical Liberty view (0.7 V, 25 C), which we derate by 10%. Timing
figures through the macros are therefore estimates.

Latency
-------

From a sample at the ``smp`` pins to the same sample at the ``tx`` pins, with
zero delay, phase and frequency:

=========================================  ======
stage                                      cycles
=========================================  ======
input register at the south pins           1
transport register at the partition edge   1
partition input register                   1
delay window read                          1
Farrow pre-add and pre-subtract            1
Farrow constant branches                   2
fraction products                          2
branch sum and rounding                    1
saturation and rotator operand copies      1
rotator multiply                           2
rotator sum, rounding, saturation into     1
the output register
filter centre, 2 chain samples             8
total                                      22
=========================================  ======

This leaves 1 of the 23 cycles. The first placement showed that the Farrow
constant branches, the rotator's products and the Farrow output's fanout did
not fit the cycles of the first plan (21 cycles), and the stages above are the
result. The north port buffers add delay within the output cycle, not a stage.
The testbench measures the latency as the cycle
distance of the slot marker, which travels with the filter centre.

Interfaces and timing budgets
-----------------------------

=====  ====================================  =============  ==================================================
edge   ports                                 clock          budget
=====  ====================================  =============  ==================================================
north  ``tx<k>_data``, ``tx<k>_slot``,       ``tx<k>_clk``  every bit within +-40 ps of the clock edge at the
       ``tx<k>_clk``                         DDR            pins, both edges, SS and FF
south  ``smp<k>_*``, with ``clk`` and        ``clk``        input delay 0 to 270 ps
       ``rst_n`` at the west end
east   ``obs_clk``, ``obs_rst_n``,           ``obs_clk``    data change no earlier than 0.45 ns and settle by
       ``obs_data``, ``obs_valid``                          1.20 ns after ``obs_clk`` at the pin
west   ``pclk``, ``presetn``, ``apb_*``      ``pclk``       input 4.0 ns, output 4.5 ns
west   ``scan_en``, ``test_mode``,           chain clock    40% of the clock's period in or out
       ``scan_in``, ``scan_out``
=====  ====================================  =============  ==================================================

Every other port has 40% of its clock's period in or out, and in ``shift``
this applies to all ports. Uncertainty is 20 ps for setup and 8 ps for hold,
with 5% OCV. Setup is checked at SS (0.63 V, 100 C), hold at SS and FF.

Lane groups lie above their partition with the clock in the middle of its
group. Each lane leaves the partition with its own forwarded clock port, so
each boundary on the lane sees the divided clock next to its data. The sample
inputs enter under their partition.

Margins at the inputs:

- ``smp``: 678 - 270 - 20 = 388 ps remain from the pin to the input register,
  which sits at the south edge under its lane.
- ``obs``: the earliest data change comes 450 ps after the clock at the pin, so
  hold is met only while ``obs_clk`` reaches the observation input registers
  in less than about 440 ps plus the input route. The registers sit at the
  east edge next to the clock pin. Setup has 2,712 - 1,200 - 20 = 1,492 ps
  plus that insertion.

Lane window
~~~~~~~~~~~

The forwarded clock is a generated clock on its port, and the lane outputs are
compared with it on the same edge (multicycle 0 for setup, -1 for hold).
OpenSTA shifts a multicycle by the end clock's period unless told otherwise.
The first timing run must therefore show, on one lane, that launch and capture
coincide for both the rising and the falling reference.

With the uncertainties above, the analysis allows a bit from 32 ps before to
20 ps after its clock edge. Data and clock share the path up to the lane's
final clock buffer. After it each runs through the 130 ps output stage, and
5% OCV on both sides takes 2 x 6.5 = 13 ps. The 34 paths of a lane must then
match within 7 ps on the late side and 19 ps on the early side, which is why
they use one flop type and one buffer type placed in a row.

The window is signed in three places:

- The partition's own sign-off holds the window at its ``tx`` ports, timed on
  its extracted layout, where the shared clock path gets common-path credit.
- At the top, the partition is timed through its Liberty view, whose ``clk``
  to ``tx`` arcs each carry the whole partition clock path (about 430 ps). A
  full 5% derate on both would invent about 43 ps of skew that the layout does
  not have. The top's SDC therefore derates the partition instances by the
  unshared share of the arc. Only the 130 ps output stage is apart, and 5% of
  it spread over the 430 ps arc is 6.5 / 430 = 1.5%, which we round up to
  1.6%. The derate covers every arc of the partition instances, and its reason
  is written with it in the top's sign-off configuration.
- The flat timing script measures all bits of all lanes at SS and FF with
  full derates and gives the hand-off table of worst bit-to-clock skew per
  lane.

Crossings
~~~~~~~~~

- ``pclk`` to ``clk`` and back: request and acknowledge handshake, data held
  stable.
- ``obs_clk`` to ``clk`` and back: toggle synchronizers for capture start and
  done with their buffer index and capture number. The observation SRAM
  carries the data and is read only after done.
- Resets: through their synchronizers. The request and acknowledge of each
  crossing's reset handshake, and the core and observation states that
  ``BLOCK_STATUS`` shows in ``pclk``, each pass a two-stage synchronizer.

Each crossing has ``set_max_delay -ignore_clock_latency`` of the smaller
period of its two clocks and ``set_false_path -hold``.

Floorplan
---------

Area
~~~~

The plan took about 0.13 um2 per placed cell with scan flops, 62,000 cells for a partition and
35,000 for the top. The outline was fixed at RTL freeze from the measured partition netlist, and
the table gives the closing layouts of commit ceb1207 as the sign-off runs measured them.

==========  ===========  ============  ===================  ==============================
level       synthesized  placed cells  cell area            outline
            cells
==========  ===========  ============  ===================  ==============================
partition   68,523       75,774        12,331 um2, 72.3%    94.176 x 188.460 um
                                       of the core          (17,748 um2)
top         40,266       48,193        7,266 um2; 77.1% of  423.792 x 264.060 um
                                       the core with the    (111,907 um2)
                                       partitions and
                                       SRAMs (77,454 um2)
==========  ===========  ============  ===================  ==============================

The partition starts at 68.0% of its core with the frozen netlist, every flop counted as its scan
twin (11,662 um2). Timing repair, the clock tree and the ECO stage take it to 72.3%. Both outlines
are goals on ``die_area_um2`` in the sign-off limits.

Partition
~~~~~~~~~

All four partitions are placed in orientation R0. Lane 0 fills the west half
and lane 1 the east half, each a column from its input registers at the south
edge to ``lane_tx`` at the north edge. Settings and the loop filter sit between
the two columns. The clock pin is in the middle of the south edge.

The 68 lane outputs are on the north edge above their lane. The other 211 pins
(68 lane inputs and 143 for clock, reset, ``chan_id``, configuration,
measurement and scan) face the top's logic on the south edge, about one per
0.36 um against an M5 track pitch of 0.048 um.

Die
~~~

The outline was fixed at RTL freeze. The frozen partition netlist holds
11,662 um2 of cells, every flop counted as its scan twin, which fills 68.0% of a
92.016 x 186.300 um core. With its 1.08 um core margin the partition is
94.176 x 188.460 um, taller than the first estimate because the die's aspect
sets its shape.

==========================  ================================================
dimension                   derivation
==========================  ================================================
width 423.792 um            6.048 + 4 x 94.176 + 3 x 11.664 + 6.048 (side
                            margins, partitions and channels)
height 264.060 um           66.96 + 188.46 + 8.1, rounded up to whole rows
                            (south band, partitions and north strip)
aspect 1.605:1              423.792 / 264.060, against about 1.6:1
area 111,907 um2            423.792 x 264.060
==========================  ================================================

The north strip of 8 um (about 29 rows of 0.27 um) has its own rows and taps
and holds one port buffer for each ``tx`` pin, the same balanced cell for data
and clock. The 68 buffers above a partition fill less than half of one row
(0.54 um each for BUFx6f), so the strip's height is set by rows, taps and rails
rather than by cell area.

South band
~~~~~~~~~~

From west to east the band holds the APB and register logic with the two lag
SRAMs, the reference SRAMs, the correlator and error detector in the middle,
and the eight observation SRAMs with the observation capture at the east edge.
Every macro is mirrored, so that the pins of those west of the correlator face
it and those of the register files face the capture logic. Facing west, the
register files' pins, which stand 24 nm from the macro's own supply bars on
M4, left the router between 41 and 2,776 spacing and short markers at the pin
column. The
sample input registers run along the south edge under their partitions, with
the reference tap beside them.

The band fits its contents:

- area: 352 x 66 = 23,232 um2,
- macros: 6 x 16.72 x 42.0 + 8 x 8.36 x 33.6 = 6,460 um2 (28%),
- top cells: 35,000 x 0.13 = 4,550 um2 (20%), some of them in the strip and
  the channels,
- width and height: side by side the 14 macros take 167 um of the 352 um, and
  the tallest (42.0 um) leaves 24 um of the band's height.

About half of the band is left for macro keep-outs, the clock trunk and
routing.

Routing
~~~~~~~

Partitions route signals on M1 to M6 and the top on M1 to M7. Clock nets use a
double-width, double-spacing rule on M5 to M7.

Clock tree
----------

=====================================================  =============  =======
segment                                                budget at SS   limit
=====================================================  =============  =======
``clk`` pin to each partition clock pin (top trunk)    270 ps
partition clock pin to its registers                   310 ps
core insertion                                         580 ps         650 ps
lane output stage, final clock buffer to the           130 ps
``tx<k>_clk`` pin, both port buffers included
forwarded insertion                                    710 ps         765 ps
skew within a partition                                50 ps          60 ps
skew across the block, flat                            110 ps         120 ps
=====================================================  =============  =======

The margins are 70 ps on the core insertion, 55 ps on the forwarded insertion
and 10 ps on each skew. The block skew budget is the partition's 50 ps plus
60 ps between the four partition clock pins and the top's own registers.

Inside the partition a trunk of three dont_touch buffers runs from the clock
pin in the middle of the south edge to the centre of the core, and every load
of the clock port moves to the trunk's last net. The tree builder then builds
a balanced tree below it, including the branches behind the 76 clock gates.
Each lane's 33 output registers and its divider register hang on one final
buffer placed among them, which is a leaf of that tree. Its net is held, so
that the builder puts no buffer below it, which would split the lane's shared
clock path. A tree built only on the trunk's net and the gates' nets (the
builder's list of nets) was not balanced across the gates: gated registers
arrived up to 160 ps after the others, against 28 ps with the builder left to
balance the whole tree. Leaves hold at most 24 registers within 15 um, at
both levels, and are BUFx8 or larger in the partition.

A clock gate whose registers do not fit in one leaf is copied before the tree,
once for each 15 um tile of its registers with at most 24 registers a copy,
and each copy is sized for its load and placed among its registers, where a
leaf buffer would stand. This covers the delay line's bank gates (1,320
registers each) and the settings' gates, whose registers follow the lane
stages up to 147 um apart. Built as they stand, the bank gates took two
levels more than a leaf and the builder made the rest of the tree later to
match, which left the registers 103 to 112 ps apart. The equivalence check
proves the routed partition against its synthesized netlist register by
register, with each copy taken as its gate.

In the top, a buffered trunk runs from the clock pin at the west end of the
south edge north to the north side of the south band and east along it to the
middle of the partition row (x = 211.9 um). There it splits as an H-tree of
equal arms to the quarter points (x = 105.5 and 317.1 um) and on to one
buffer under each partition clock pin, which drives that pin alone. The
trunk and H-tree buffers are dont_touch and their nets are routed on M6 and
M7. ASAP7 routes M7 north to south, so only the trunk's vertical leg is on
M7. A branch next to the H-tree root feeds the top's own registers, on which
the builder builds their tree. Each SRAM port takes its clock through the
clock gate in its wrapper, which is a sink of that tree like a register, and
the builder puts one buffer between the gate and the macro. Last, delay buffers
at the root of the register branch bring the top's registers to the
partitions' mean register arrival: the arrival at the partition's clock pin
plus the mean latency inside the partition, which the partition's flow
writes with its timing views.

Lane output stage
~~~~~~~~~~~~~~~~~

The 33 data and marker registers and the divider register of a lane are the
same LVT scan flop with balanced rise and fall (such as SDFHx1). They hang on
one final clock buffer with no clock gate, and each drives the partition port
through the same balanced LVT buffer (BUFx4f). The ASAP7 scan flop SDFHx1 has
only an inverted output, so an LVT INVx2 follows each flop, the same for data,
marker and clock. The flops, inverters and buffers are fixed in a row at the
lane's pins and kept from resizing, and the top's strip buffers each die pin
again with a faster balanced LVT buffer (BUFx6f). The top's buffer is outside
the common clock path of a bit and its clock, so its delay carries the full 5%
derate into the window, and the shorter delay of BUFx6f narrows the window by
about 0.2 ps on each side at SS. The partition's part of the stage measured about 103 ps at SS after
placement. From the final clock buffer to the top's pin the stage is
budgeted at 130 ps. An ordinary scan flop with RVT buffers takes 165 to 178 ps
at SS and differs between rise and fall, which would break both the 765 ps
limit and the window (TXCAL design review, R3).

Power
-----

The supply nets are ``VDD`` and ``VSS``.

- Partition: M1 and M2 rails, M5 and M6 straps every 4.32 um, supply pins on
  the 43 M6 straps of each net.
- Top: M1 and M2 rails in the south band, the channels and the north strip, M5
  straps every 2.7 um and M6 every 5.4 um, M5 straps every 2.16 um across each
  SRAM, and a mesh over the whole die: M7 every 11.76 um, M8 and M9 1.6 um
  wide every 7.2 um. The M7 straps land on the partitions' M6 pins. The top's
  supply pins are its M9 straps, where the chip grid joins.

The top's grid is sized from three places that the first full pass showed:

- Rows cut short by an SRAM's or a partition's keep-out. The M1 and M2 rails
  there are fed from one side, and a cantilever of length L drops as much as a
  span of 2L fed from both ends. With M5 every 2.7 um no rail ends more than
  2.7 um past a strap; a hook after the grid checks every rail end.
- The partitions' supply points. Sign-off takes each partition's current at
  the middle of its M6 pins, and the drop there is set by the distance to the
  nearest M7 strap. M7 repeats nine times in the partition pitch of 105.84 um,
  with a VSS and a VDD strap 0.4 um to either side of each partition's middle,
  so the four partitions see the same grid.
- The register files, 3 mW each, side by side at the band's east end, fed by
  M8 and M9 every 7.2 um.

Drops add down the hierarchy, since a partition cell sees the top mesh's drop
to the partition pins plus the drop in the partition's own grid. The 2% static
drop per rail is therefore shared out between the levels, and each level is
signed off against its share:

- partition: 0.8%. The partition's grid carries only its own cells' current,
  about 113 mA a rail at 79 mW, spread over 43 M6 straps a rail. Its own
  drop measured 0.58% in the first full pass, which leaves 0.22 points for
  the ECO stage and for later changes.
- top: 1.2%. The top mesh carries the four partitions' current as well as its
  own, 316 of the block's 454 mW at TT on the workload, through the M7 straps
  that land on the partitions' M6 pins. The top therefore takes the larger
  share, and the sum stays at 2%.

Each SRAM is taken at 3 mW, 42 mW for the 14 macros in the south band. The
logic power comes from the activity of the testbench's workload run. Release
1.0 (layouts of commit ceb1207) took 79.0 mW a partition and 454.0 mW for the
block at TT. Release 1.1 has a goal of 386 mW for the block and 77 mW for a
partition, and its layouts (commit e1eb0d8) took 73.6 mW a partition and
372.7 mW for the block. Release 1.1.2 (commit 83ffda5) keeps the RTL and the
partition's layout, and changes only the top's timing repair. Its layouts take
the figures below, by the sign-off power check and the breakdown by unit of
``make power-breakdown``.

==========================================  =========  ===========
part, at TT on the workload                 mW         release 1.0
==========================================  =========  ===========
partition                                   73.6       79.0
of which Farrow interpolators               33.9       33.5
of which delay lines                        19.5       26.4
of which NCO and rotator                    12.2       12.0
of which clock tree, all units              10.7       10.9
top's cells and SRAMs                       79.8       138.0
of which SRAMs, 3 mW each assumed           42.0       42.0
of which SRAMs, Liberty view                4.0        63.5
block, four partitions and the top          374.1      454.0
==========================================  =========  ===========

The delay line's banks and the SRAM clock gates are what changed between the
releases. What remains is mostly work done on every live sample.

Test
----

We use full scan with muxed scan flops and one clock domain per chain. A
synchronizer's first stage is never the last flop of a chain, and the reset
synchronizer registers are not scanned.

=============  =========  ===========  ========  =================================
level          ``clk``    ``obs_clk``  ``pclk``  scan ports
=============  =========  ===========  ========  =================================
partition      4                                 ``scan_in[3:0]``, ``scan_out[3:0]``
top, own       2          1            1         4 of the top's 20
block          18         1            1         20, the partitions' chains through
                                                 the top's ports
=============  =========  ===========  ========  =================================

The chains are stitched by location after the first global placement. In the
partition the four chains hold 4,044, 4,044, 4,044 and 4,045 flops (16,177 in
all, the 68 lane output registers among them). The top's own chains hold 4,241
and 4,242 flops on ``clk``, 241 on ``obs_clk`` and 90 on ``pclk``. Each scan
output has a buffer of its own beside the port. ASAP7's scan flops have only
an inverted output, so a chain inverts once per flop. The order of the chains on the scan ports is given in "TXCAL
interface", section Top level ports.

Clock gates are ICG cells behind the ``clk_gate`` wrapper, with the test enable
driven by ``scan_en`` or ``test_mode``. The lane output stage is not gated,
because a gate there would add its delay to the forwarded insertion.

Targets
-------

=======================================  =========================================  ====================  ===============================
target                                   figure                                     level                 measured by
=======================================  =========================================  ====================  ===============================
core clock                               678 ps                                     both                  sign-off ``slack``, flat timing
samples moved                            8 per core cycle                           ``txcal``             testbench ``workload``
correlator, 16 lags over 1,024 samples   at most 4,200 cycles                       ``txcal``             testbench ``workload``
latency, zero programmed delay           at most 23 cycles                          ``txcal``             testbench ``workload``
lane bit to clock at the pins            +-40 ps, SS and FF                         both                  lane skew check
insertion delay                          650 ps core, 765 ps forwarded              flat                  clock tree check
skew                                     120 ps block, 60 ps partition              flat, ``txcal_chan``  clock tree check
SLVT share                               at most 25% of cells                       each level            SLVT check
starting utilization                     68%                                        ``txcal_chan``        outline check
static IR drop                           2% per rail, 0.8% partition plus 1.2% top  each level            sign-off ``ir``
routing layers                           M1 to M6 partition, M1 to M7 top           each level            sign-off ``routing``
outline                                  about 1.6:1                                ``txcal``             floorplan check
=======================================  =========================================  ====================  ===============================

The README's table of targets gives the figures of the closing layouts and names their run.
