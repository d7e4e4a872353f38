TXCAL interface
===============

TXCAL is seen by the chip through its sample, lane, observation, APB and
test ports. This note gives every port and register, the number formats, and
what happens when two requests meet on one register or resource. It is the
reference for the testbench and for software.

Number formats
--------------

We write unsigned fixed point as uM.F and signed as sM.F (M integer bits
including the sign, F fraction bits). Complex samples are packed with I in bits
15:0 and Q in bits 31:16, each s16 (s1.15 of full scale).

===============  ======  =============================================
quantity         format  meaning
===============  ======  =============================================
delay setting    u4.12   integer chain samples 15:12, fraction mu 11:0
phase offset     u0.16   one turn is 2^16, rotation counter-clockwise
frequency word   u0.32   added to the chain's phase each chain sample
measured delay   s8.12   chain samples, larger is later
measured phase   s0.16   turns, angle of obs times conj(ref)
delay set point  s8.12   same units as the measured delay
phase set point  u0.16   same units as the measured phase
===============  ======  =============================================

Top level ports (``txcal``)
---------------------------

Lane k (k = 0..7) belongs to channel partition k / 2 and carries chains
4k to 4k+3.

================  ===  =====  =============  =======================================================
port              dir  width  clock          function
================  ===  =====  =============  =======================================================
``clk``           in   1      --             core clock, 1474.56 MHz
``rst_n``         in   1      async          core reset, active low
``smp<k>_data``   in   32     ``clk``        sample of the chain in this slot, I 15:0, Q 31:16
``smp<k>_valid``  in   1      ``clk``        sample present; low is taken as a zero sample
``smp<k>_slot``   in   1      ``clk``        first sample of a symbol of this chain
``tx<k>_data``    out  32     ``tx<k>_clk``  calibrated sample, DDR, edge aligned
``tx<k>_slot``    out  1      ``tx<k>_clk``  symbol start of this chain, DDR, edge aligned
``tx<k>_clk``     out  1      --             forwarded lane clock, ``clk`` / 2
``obs_clk``       in   1      --             observation clock, 368.64 MHz
``obs_rst_n``     in   1      async          observation reset, active low
``obs_data``      in   32     ``obs_clk``    observation sample, I 15:0, Q 31:16
``obs_valid``     in   1      ``obs_clk``    observation sample present
``pclk``          in   1      --             APB clock, 100 MHz
``presetn``       in   1      async          APB reset, active low
``apb_sel``       in   1      ``pclk``       PSEL
``apb_enable``    in   1      ``pclk``       PENABLE
``apb_write``     in   1      ``pclk``       PWRITE
``apb_addr``      in   13     ``pclk``       PADDR, byte address, bits 1:0 ignored
``apb_wdata``     in   32     ``pclk``       PWDATA
``apb_rdata``     out  32     ``pclk``       PRDATA
``apb_ready``     out  1      ``pclk``       PREADY
``apb_slverr``    out  1      ``pclk``       PSLVERR
``scan_en``       in   1      --             scan shift enable
``test_mode``     in   1      --             holds reset synchronizers inactive, enables clock gates
``scan_in``       in   20     see below      scan chain inputs
``scan_out``      out  20     see below      scan chain outputs
================  ===  =====  =============  =======================================================

Scan chains 0 and 1 are the top's own on ``clk``, chain 2 is on ``obs_clk``,
chain 3 on ``pclk``, and chains 4 + 4p + i are chain i of partition p. Scan
outputs are driven low until the chains are stitched in the layout.

``test_mode`` is for scan test only. While it is high the lane outputs and the
registers behind clock gates are not defined, and the block needs a core reset
after it.

Channel partition ports (``txcal_chan``)
----------------------------------------

Every input is registered inside the partition, and every output but the lane
outputs comes from a register.

======================  ====  =====  ===============================================
port                    dir   width  function
======================  ====  =====  ===============================================
``clk``                 in    1      core clock
``rst_n``               in    1      core reset, active low, synchronous to ``clk``
``chan_id``             in    2      partition number p, tied at the top
``smp0_*``              in    34     lane 2p, as at the top
``smp1_*``              in    34     lane 2p+1, as at the top
``tx0_*``               out   34     lane 2p, as at the top
``tx1_*``               out   34     lane 2p+1, as at the top
``cfg_valid``           in    1      configuration request
``cfg_write``           in    1      1 for a write
``cfg_addr``            in    10     word address, ``apb_addr[11:2]``
``cfg_wdata``           in    32     write data
``cfg_rdata``           out   32     read data, zero when ``cfg_rvalid`` is low
``cfg_rvalid``          out   1      read data valid
``meas_valid``          in    1      measurement bus transfer
``meas_start``          in    1      1: a measurement of ``meas_chain`` has started; 0: a result
``meas_chain``          in    5      chain number 0..31
``meas_buffer``         in    1      capture buffer of the measurement
``meas_delay_err``      in    20     measured delay, s8.12
``meas_phase_err``      in    16     measured phase, s0.16
``meas_pending``        out   8      pending flag of each of the partition's chains
``scan_en``             in    1      scan shift enable
``test_mode``           in    1      test mode
``scan_in``             in    4      scan chain inputs
``scan_out``            out   4      scan chain outputs
======================  ====  =====  ===============================================

The configuration bus carries one request per cycle. A partition takes a
request whose address decodes to one of its chains or lanes, and answers each
such read with ``cfg_rvalid`` exactly four cycles after ``cfg_valid`` at its
port. Writes get no answer. The measurement bus is one-way. A partition takes a
transfer whose ``meas_chain[4:3]`` equals ``chan_id``. A start and the result of
the same measurement carry the same ``meas_buffer``.

Sample input
------------

Each lane carries four chains interleaved in the order 0, 1, 2, 3, one sample
per core cycle. A marker run is one or more consecutive cycles with both
``smp<k>_valid`` and ``smp<k>_slot`` high. A symbol start of all four chains is
a run of four, chain 0 first.

The lane numbers its samples with a running chain count. Only the fourth sample
of a run of four or more sets the count. That sample is chain 3, so the sample
after it is chain 0. A shorter run, such as a symbol start with one chain sent
with valid low, is numbered by the running count and neither aligns nor
realigns the lane.

After a core reset a lane is unaligned and applies no setting. The fourth
sample of the first run of four aligns it. That run's samples enter the delay
line as zero and take no snapshot, so the chain 0 sample after the run is the
first sample that the lane passes. While one chain of a lane is sent with valid
low at every symbol start, the lane stays unaligned after a core reset, and
measurements of its chains are refused, until a symbol start with four marked
valid samples.

An aligned lane whose run of four does not start on chain 0 realigns at that
run's fourth sample and adds one to its misaligned count. The run's first three
samples keep the old numbering.

On an aligned lane, a slot marker on a valid sample of chain c marks the first
sample of a symbol of chain c, also in a shorter run. A sample with valid low
enters the lane as zero, and its marker is ignored. Markers of one chain must
be at least 24 chain samples apart.

All lanes must carry chain 0 in the same core cycle. A lane aligned at another
phase can measure its chains' delays one sample apart from the other lanes'.
While one chain of a lane is muted at every symbol start, a slip of the
precoder's interleave is not seen, and the lane keeps its numbering until the
next symbol start with four marked valid samples.

Lane output
-----------

``tx<k>_data`` and ``tx<k>_slot`` change on every edge of ``tx<k>_clk``, at the
same instant as the clock. After alignment the lane waits for the first output
that carries a marker of any chain, normally chain 0's marker at the next symbol
start. The forwarded clock starts on a rising edge, and a training lane sends
its first word, with the first output of chain 0 from that output on. Until then
the lane sends zeros with ``tx<k>_slot`` and the clock low. Markers of chains 1
to 3 that reach the output before it are not sent, but their snapshots go
active. A lane whose chain 0 is sent with valid low therefore starts with the
chain 0 output after the first marker of chain 1, 2 or 3, and sends those
chains' markers from their next symbol start on. From then on the clock rises with the outputs of chains 0 and 2 and
falls with those of chains 1 and 3. A later realignment leaves the clock
running, so chain 0 may then fall on a falling edge. The training word below
lets the converter find chain 0 after alignment and after every realignment.

In training (``LANE_CTRL.train``), chain 0's slot carries the word 0x8000_7FFF
with ``tx<k>_slot`` high, and the other three slots carry consecutive words of
a PRBS-15 sequence with ``tx<k>_slot`` low. The generator x^15 + x^14 + 1 is
set to all ones when training is switched on and gives 32 bits per word, most
significant bit first: for each bit, b = s[14] xor s[13], then s = {s[13:0], b},
and the word's bits are the successive values of b. Which of the three slots
gets the first word after training is switched on is not fixed.

The latency from a marked sample at the ``smp`` pins to the same marker at the
``tx`` pins is at most 23 core cycles with zero delay, zero phase and zero
frequency.

Lane arithmetic
---------------

The lane computes, for output j of chain c, the window
w[i] = x[j - d - i], i = 0..5, where x is the chain's input sample stream and d
is the integer part of the active delay. The stream is the samples that entered
in the chain's slot, so after a realignment a window can hold another chain's
samples until d + 6 new samples have entered that slot. The centre sample is
w[2].

Fractional delay (Farrow, one rail of I or Q):

- V = mu - 2048 (s13), V2 = (V * V) >>> 11, V3 = (V2 * V) >>> 12. Here >>> is
  an arithmetic shift that rounds toward minus infinity.
- s[i] = w[i] + w[5-i], e[i] = w[i] - w[5-i], i = 0..2.
- B0 = sum C0[i] s[i], B1 = sum C1[i] e[i], B2 = sum C2[i] s[i], B3 = sum C3[i] e[i].
- Y = B0 + ((V * B1) >>> 9) + ((V2 * B2) >>> 10) + ((V3 * B3) >>> 10).
- y = saturate16((Y + 4096) >>> 13).

============  =====  =====  =====
coefficient   i = 0  i = 1  i = 2
============  =====  =====  =====
C0 (x 2^-13)  262    -1116  4974
C1 (x 2^-10)  -11    88     -1236
C2 (x 2^-10)  -131   558    -439
C3 (x 2^-10)  44     -352   848
============  =====  =====  =====

With mu = 0 the output is exactly w[2], and as mu approaches 1 it approaches
w[3].

Phase rotation: the chain's phase accumulator A (u32) starts at zero after a
core reset and adds the active frequency word once per output of the chain,
after the output. The output uses the angle T = A + (phase << 16). With
q = T[31:30], i = T[29:20] and the table S[n] = round(32768 sin(pi n / 2048)),
n = 0..1024 (unsigned, 17 bits, since S[1024] = 32768), and cos and sin taken
as s17:

=  ============  ============
q  cos           sin
=  ============  ============
0  S[1024 - i]   S[i]
1  -S[i]         S[1024 - i]
2  -S[1024 - i]  -S[i]
3  S[i]          -S[1024 - i]
=  ============  ============

The rotated sample is I' = sat16((I cos - Q sin + 16384) >>> 15) and
Q' = sat16((I sin + Q cos + 16384) >>> 15). With zero phase and frequency the
output equals the input.

Settings and slot markers
-------------------------

Each chain has a shadow and an active copy of its delay, phase and frequency.
Software and the tracking loop write the shadow copy. When a marked sample of
chain c enters the lane, the chain's whole shadow copy is taken as a snapshot.
The snapshot becomes the active copy at the output whose centre sample w[2],
read with the old integer delay, is that marked sample. That output is computed
entirely with the new setting, including its window, which is read with the new
integer delay, and it carries ``tx<k>_slot``. Every output before it uses the
old setting.

So the marker that carries a change goes out where it would have gone without
the change. If the integer delay grows by n, the n outputs after the marker
repeat the last samples of the old symbol under the new setting, and the marked
sample reaches the centre again n outputs later. It then goes out as an
ordinary sample, without a marker. If the delay shrinks by n, n samples are
skipped at the marker. The new symbol is therefore n samples longer or shorter
at the pins, and the markers after it keep their spacing. Both cases fall in the new symbol's cyclic prefix.

Tracking loop
-------------

A result for chain c on the measurement bus is applied as follows, with the
chain's set points and gain shifts from its ``LOOP`` register:

- e_d = meas_delay_err - set_delay (s21); the new delay is
  active_delay - (e_d >>> delay_shift), clamped to 0 .. 0xFFFF.
- e_p = (meas_phase_err - set_phase) mod 2^16 taken as s16; the new phase is
  (active_phase - (e_p >>> phase_shift)) mod 2^16.
- With the frequency integrator on, the new frequency word is
  (active_freq - ((e_p << 8) >>> freq_shift)) mod 2^32, with e_p sign extended.

Each enabled part is written to the shadow copy, the chain's pending flag is
set, and the update count advances, also when no part is enabled. The update takes effect at the chain's
next marker, and the pending flag clears when the snapshot that carries it
becomes active. Because each result is taken against the active copy, results
that arrive before the marker replace one another instead of adding up.

A result is dropped, and ``LOOP.dropped`` set, in these cases:

- the chain's settings changed after its measurement started, by a software
  write to its ``DELAY``, ``PHASE`` or ``FREQ`` register or by an activation
  of a snapshot that differs from the active copy
- at the start, the chain's shadow copy held a software write that was not
  yet active (a write in the same cycle as the start counts)
- software writes the chain's shadow copy in the same cycle as the result
- no ``meas_start`` for the chain since the core reset

Each measurement in flight is judged on its own. The partition tells the two
that can be in flight apart by ``meas_buffer``. A software write goes active
with the snapshot of the chain's next marker, so while the chain's markers are
stopped every result for it is dropped. Software therefore lets a write go
active (``LOOP`` bit 17 clear) before it measures that chain.

``LOOP`` bit 17 is set by any write of the shadow copy, by software or by an
applied result, also one with no part enabled. It is cleared when the snapshot
that holds the write becomes active.

Measurement
-----------

Software first switches the coupler to the antenna of chain c, then writes c
to ``MEAS_START``. The sequencer refuses the request, and records the reason in
``MEAS_STATUS``, when the chain's pending flag is set, when its lane is not
aligned or the chain's last sample was not valid, or when a capture is in
progress or no capture buffer is free. A buffer is free again 8 core cycles
after the error detector has finished with its capture, once the partition
has judged the result against the buffer's drop flag, so a later start that
takes the buffer cannot overtake that result. During those 8 cycles the buffer
is not free, and a start takes the other buffer if that one is free.
Otherwise it sends ``meas_start`` for the chain and starts a capture.

A capture takes 1,024 consecutive samples of chain c at the top's sample input
(before any delay or rotation), and, after ``OBS_OFFSET`` observation samples,
1,024 consecutive observation samples. Two free-running 16-bit counters give
the time stamps. The chain-sample counter is read at the observed lane's
chain 0 slot, so all four chains of one sample index get the same count, and
T_ref is its value for the first reference sample. The observation sample
counter steps once per ``obs_clk`` cycle, and T_obs is its value at the first
observation sample. The correlator then forms, for
k = 0..15,

    R[k] = (sum over n = 0..1008 of obs[n+k] conj(ref[n])) >>> 10

in s32 I and Q, writes R[0..15] to the lag store at chain c, and passes them to
the error detector, which computes P[k] = Re(R[k])^2 + Im(R[k])^2 and the peak
k* (the lowest k of the largest P). It sends a result only if all of the
following hold, and otherwise records the first failed check:

====  =====================  =================================================
code  name                   condition for a result
====  =====================  =================================================
6     ``FAIL_REF_INVALID``   every reference sample had valid high
7     ``FAIL_REF_ENERGY``    (sum of I^2 + Q^2 over the 1,024 reference samples) >> 10 >= ``REF_ENERGY_MIN``
8     ``FAIL_PEAK``          P[k*] >> 32 >= ``PEAK_MIN``
9     ``FAIL_CLIP``          no observation I or Q equal to -32768 or 32767
10    ``FAIL_EDGE``          1 <= k* <= 14
11    ``FAIL_DENOM``         D = 2 P[k*] - P[k*-1] - P[k*+1] > 0
12    ``FAIL_RANGE``         -120 <= k* + t <= 120
====  =====================  =================================================

With N = P[k*+1] - P[k*-1], the fraction is f = sign(N) floor(abs(N) 2^11 / D)
(s.12, within +-2048). The time stamp term is
t = (T_obs - T_ref - offset) mod 2^16 taken as s16, where offset is the common
offset. The measured delay is ((k* + t) << 12) + f, and the measured phase is
the angle of R[k*] from the CORDIC below. Because k* is the lowest lag of the largest P, D is positive
whenever check 10 passes, so check 11 is a guard and code 11 is not expected.

The common offset is invalid after a core or an observation reset, and after a
write of 1 to ``COMMON_OFFSET[31]``. A measurement that completes while it is
invalid sets offset = (T_obs - T_ref) mod 2^16, makes it valid, records code 2
(``OFFSET_SET``) and sends nothing. Its checks are not evaluated and
``COUNT_FAILED`` does not advance. That capture fixes the zero of the measured
delay, including which ``obs_clk`` edge caught its start, so after a reset every
chain's measured delay can move by one sample, all chains together. Software
keeps each delay at least one sample inside its range to allow for this.

Observation samples with ``obs_valid`` low are captured as zero, and the
observation sample counter counts them.

Phase (CORDIC): with x, y = Re, Im of R[k*] as s34 and z = 0 (u16); if x < 0,
then x, y = -x, -y and z = 0x8000. For i = 0..15: if y >= 0 then
x, y, z = x + (y >>> i), y - (x >>> i), z + A[i], else
x, y, z = x - (y >>> i), y + (x >>> i), z - A[i], with
A[i] = round(2^16 atan(2^-i) / (2 pi)). The phase is z mod 2^16.

Register map
------------

Byte addresses. Every register is 32 bits wide, with unused bits reading as
zero. Unmapped addresses read as zero and ignore writes. Every register except
``BLOCK_STATUS`` is in the core clock domain.

=======  =================  ===============================================
address  block              contents
=======  =================  ===============================================
0x0000   top registers      below
0x0400   chain c registers  0x0400 + 0x20 c, c = 0..31
0x0800   lane k registers   0x0800 + 0x20 k, k = 0..7
0x1000   lag store          0x1000 + 0x80 c + 0x8 k: Re R[k], +0x4: Im R[k]
=======  =================  ===============================================

Top registers:

======  ==================  ====  ================================================
offset  name                type  fields
======  ==================  ====  ================================================
0x000   ``BLOCK_STATUS``    RO    0: core out of reset, 1: observation out of reset (APB domain)
0x010   ``MEAS_START``      WO    4:0 chain; a write requests a measurement,
                                  reads as zero
0x014   ``MEAS_STATUS``     RO    0: capture busy, 1: correlator busy, 2: offset valid,
                                  11:8 last code, 20:16 last chain
0x018   ``MEAS_DELAY``      RO    19:0 last measured delay, s8.12
0x01C   ``MEAS_PHASE``      RO    15:0 last measured phase, s0.16
0x020   ``OBS_OFFSET``      RW    15:0 observation samples from capture start, reset 0
0x024   ``REF_ENERGY_MIN``  RW    31:0, reset 0x0000_1000
0x028   ``PEAK_MIN``        RW    31:0, reset 0x0000_0001
0x02C   ``COMMON_OFFSET``   RW    15:0 offset (RO), 16: valid (RO), 31: write 1 to invalidate
0x030   ``CORR_CYCLES``     RO    core cycles of the last correlation, start to lag store written
0x034   ``COUNT_SENT``      RO    15:0 results sent
0x038   ``COUNT_FAILED``    RO    15:0 measurements that failed a check
0x03C   ``COUNT_REFUSED``   RO    15:0 requests refused
0x040   ``REF_ENERGY``      RO    reference energy >> 10 of the last measurement
0x044   ``PEAK_POWER``      RO    P[k*] >> 32 of the last measurement
======  ==================  ====  ================================================

``MEAS_DELAY`` and ``MEAS_PHASE`` change only with code 1. ``REF_ENERGY`` and
``PEAK_POWER`` change at every completed correlation. ``COUNT_FAILED`` counts
codes 6 to 12. ``COMMON_OFFSET`` bits 15:0 keep the last offset while it is
invalid and read zero after a core reset. A measurement takes ``OBS_OFFSET`` at
its request, and ``REF_ENERGY_MIN`` and ``PEAK_MIN`` when its error detector
finishes. When several refusals apply, the first in the order pending,
invalid, busy is recorded.

Codes in ``MEAS_STATUS``: 0 none, 1 ``SENT``, 2 ``OFFSET_SET``,
3 ``REFUSED_PENDING``, 4 ``REFUSED_INVALID``, 5 ``REFUSED_BUSY``, 6 to 12 as in
the table above, 13 ``ABANDONED`` (an observation reset before the measurement
finished).

Chain registers (offset within the chain's block):

======  ===============  ====  ===================================================
offset  name             type  fields
======  ===============  ====  ===================================================
0x00    ``DELAY``        RW    15:0 shadow delay, u4.12
0x04    ``PHASE``        RW    15:0 shadow phase, u0.16
0x08    ``FREQ``         RW    31:0 shadow frequency word
0x0C    ``ACTIVE``       RO    15:0 active delay, 31:16 active phase
0x10    ``ACTIVE_FREQ``  RO    31:0 active frequency word
0x14    ``SET_DELAY``    RW    19:0 delay set point, s8.12
0x18    ``SET_PHASE``    RW    15:0 phase set point
0x1C    ``LOOP``         RW    3:0 delay shift, 7:4 phase shift, 11:8 frequency shift,
                               12 delay loop on, 13 phase loop on, 14 frequency
                               integrator on; RO: 16 pending, 17 shadow not yet
                               active, 18 dropped, 31:24 update count
======  ===============  ====  ===================================================

``LOOP.dropped`` is cleared by the next result that is applied.

Lane registers (offset within the lane's block):

======  ===============  ====  ===================================================
offset  name             type  fields
======  ===============  ====  ===================================================
0x00    ``LANE_CTRL``    RW    0: training
0x04    ``LANE_STATUS``  RO    0: aligned, 15:8 misaligned runs (saturates at 255)
======  ===============  ====  ===================================================

APB transfers
-------------

The APB port is an APB3 slave. An access to any register but ``BLOCK_STATUS``
crosses to the core clock and back, so ``apb_ready`` stays low for several
``pclk`` cycles. While the core is in reset (``BLOCK_STATUS`` bit 0 low), an
access to any address but ``BLOCK_STATUS``, unmapped addresses included,
completes in its first access cycle with ``apb_slverr`` high, and a write has
no effect. An access that a core reset cuts also ends with ``apb_slverr`` high.
An access that starts while the register crossing restarts after an APB reset
waits with ``apb_ready`` low until the crossing runs again, also when a
second APB reset comes while the first one's handshake is ending. It is then
served normally, or ends with ``apb_slverr`` high when the core was in reset
meanwhile. ``BLOCK_STATUS`` is read through a synchronizer that an APB reset
does not clear, so it shows the domains' state about two ``pclk`` cycles
earlier. ``apb_slverr`` is low in every other case.

Requests that meet
------------------

====================================================  ==========================================================
case                                                  outcome
====================================================  ==========================================================
APB write and loop result to one chain's shadow,      software's value is kept, the result is dropped and
same cycle                                            ``LOOP.dropped`` set
software write to a chain during its measurement      the result is dropped, ``LOOP.dropped`` set
``MEAS_START`` for a chain whose shadow copy holds    accepted. The result is dropped and ``LOOP.dropped`` set
a software write not yet active
two measurements of one chain in flight               each result is judged by the changes after its own start
                                                      and by a software write waiting at its own start
``MEAS_START`` for a chain whose pending flag is set  refused, code 3, ``COUNT_REFUSED`` advances
``MEAS_START`` for a chain whose lane is not aligned  refused, code 4
or whose last sample was not valid
``MEAS_START`` while a capture is in progress, or     refused, code 5. A start while one buffer waits for the
with neither buffer free                              correlator, is correlated or is in the error detector and
                                                      the other is free is accepted and captures into the free
                                                      buffer
a run of four marked samples not starting on chain 0  the lane realigns at the run's fourth sample and counts
                                                      it. The first three samples keep their old chain numbers
                                                      and take snapshots for those chains. A snapshot in flight,
                                                      theirs included, goes active in the chain that the new
                                                      numbering gives to its sample's place in the interleave,
                                                      with the values of the chain that took it. It is lost if
                                                      its sample has already passed that chain's centre tap
a marker run of one to three samples, such as a       numbered by the running count, no realignment, no count.
symbol start with one chain sent with valid low       Each marked valid sample takes a snapshot for its chain
APB read of the lag store while the correlator        the correlator writes first, the read waits and returns
writes it                                             a whole word
APB access to a core register in core reset           completes at once with ``apb_slverr`` high, no effect
two writes to one register                            applied in APB order
====================================================  ==========================================================

Further rules
-------------

These follow from the implementation and are visible at the ports.

- A domain counts as out of reset, and ``BLOCK_STATUS`` shows it, once both
  sides of its crossing have seen its reset end. That is the register crossing
  for the core and the capture crossing for the observation domain. Every
  allowed reset is seen by the other side, also one that comes while the
  handshake of the last reset is ending, and a crossing restarts only once both
  of its domains are out of reset.
- A core-domain write is applied when its APB transfer completes, also when
  ``presetn`` falls right after the completion. A write cut by an APB reset
  has no effect, and reads have no side effects. A completed write reaches a
  chain's shadow copy within 64 core cycles, and a marker that enters the lane
  before then takes the older value.
- Only 0x0400 to 0x07FF and 0x0800 to 0x08FF reach the partitions. A read there
  that no partition answers completes with zero after 12 core cycles. Writes to
  the lag store are ignored.
- ``MEAS_START`` while the observation domain is in reset, or while the
  capture crossing restarts after a reset, is refused with code 5. A start
  that the sequencer takes before the core side has seen an observation reset
  (a few cycles of the synchronizers) is accepted and then abandoned with
  code 13. An
  observation reset abandons every unfinished measurement and records one
  code 13, with the chain of the last accepted request, and advances no
  counter. With no measurement unfinished, it records nothing.
- An accepted start does not change the last code or chain in
  ``MEAS_STATUS``. Bit 1 of ``MEAS_STATUS`` is set while a capture waits for
  the correlator, a correlation runs or the error detector works, without a
  break from the end of the capture. It clears only once the result's code and
  chain, ``MEAS_DELAY``, ``MEAS_PHASE`` and the counters can be read, so a read
  with bits 1:0 both low shows the last result. A start
  takes the lowest-numbered free buffer.
- The reference capture starts at the observed lane's next chain 0 slot after
  the request and takes chain c from that sample index on. A reference sample
  with valid low is captured and summed as zero. Clipping is checked only on
  valid observation samples.
- Counters are 16 bits wide and wrap. ``CORR_CYCLES`` counts from the cycle
  after the correlation starts to the cycle in which the last lag reaches the
  lag store.
- On the measurement bus a start has priority, and a result that meets one goes
  out a cycle later.
- A lag store word that no correlation has written reads as whatever the SRAM
  holds.

Resets
------

Each domain has its own reset, asserted asynchronously and released through a
synchronizer in its domain. A reset pulse at least 0.3 ns wide at the pin, even
one with no clock edge inside it, resets its domain. A narrower pulse can leave
the synchronizer undecided and is not allowed.

No port accepts a transfer while the logic behind it is in reset: the lanes
send zeros with the forwarded clocks low, the observation input drops samples,
and the APB port answers as above.

==============  ================================================================
reset alone     effect
==============  ================================================================
core            Lanes stop, send zeros and hold their forwarded clocks low, then wait
                for a run of four marked samples to align. Settings, set points,
                counters and the common offset clear, and no access made before
                the reset takes effect after it. A capture or correlation in
                progress is abandoned. APB accesses to core registers end with an
                error.
observation     Every unfinished measurement, in its capture or its correlation, is
                abandoned and recorded as one code 13. The common offset becomes
                invalid. Lanes and loops are not disturbed.
APB             Lanes, loops and the sequencer keep their settings and run on. A
                write whose transfer completed before ``presetn`` fell is applied,
                and an access cut by the reset has no effect. The register
                crossing returns to idle on both sides.
==============  ================================================================

The first access after any reset ends is served normally.
