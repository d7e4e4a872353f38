TXCAL design review
===================

The plan was reviewed before design work by reviewers who had no part in it
and worked from the requirements and the plan alone. They worked concrete
cases through it, recomputed its budgets and reported eleven faults (R1 to
R11), each with a failing case. A second reading of the plan found six more
(S1 to S6). Every case was fixed in the specification, and no requirement was
eased.

A bench run is named by its test (bench run farrow is the testbench run with
``+test=farrow``). A case marked passed has its bench runs passing on the
RTL (sign-off's bench check at both levels). Timing runs stay marked to be
recorded until their records are in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 14 8

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - With the same symmetric pre-add in every Farrow branch, the response is
       symmetric about tap 2.5 for any fraction. The fraction then changes only
       the magnitude, and at mu = 0 an impulse comes out on two taps.
     - high
     - Centred fraction v = mu - 1/2, pre-add in branches 0 and 2 and
       pre-subtract in 1 and 3, coefficients that return x[n-2] at mu = 0.
     - bench run farrow
     - passed
   * - R2
     - At the top, lane data and forwarded clock are two Liberty arcs of 430 to
       515 ps through the partition, and 5% OCV on both gives 43 to 51 ps of
       skew that the layout does not have. No rows were left for the top's
       port buffers.
     - high
     - Window signed in the partition on its layout, partition instances
       derated at the top by the unshared share with a written reason, flat
       check of every bit at SS and FF. An 8 um north strip holds one matched
       port buffer per ``tx`` pin.
     - partition and top sign-off of the lane ports, flat lane skew script
     - recorded in runs, whole sign-off runs: met at the partition's sign-off
       at every corner; flat, within the window at the top's pins (-30.83 to
       +19.39 ps at SS); open at the top's sign-off through the views
       (-16.3 ps setup, -15.6 ps hold at SS)
   * - R3
     - A standard scan flop with RVT port buffers makes the output stage 165 to
       178 ps at SS. The forwarded insertion reaches 785 to 798 ps against
       765 ps, and rise and fall differ by 13 ps.
     - high
     - One balanced LVT flop for data, marker and divider on one final clock
       buffer, one balanced LVT port buffer, stage budget 130 ps, core tree
       budget 580 ps.
     - flat lane skew script at SS and FF on both edges, flat insertion delay
     - recorded in runs, whole sign-off runs: forwarded insertion 642.0 to
       648.9 ps, core insertion 568.0 ps
   * - R4
     - An observation reset in mid-capture clears the done toggle, so the core
       sees a false done, correlates new and stale samples, and the buffer
       pointers of the two sides disagree from then on. A core reset alone
       starts a capture nobody asked for.
     - high
     - A reset handshake on each crossing holds each side's crossing
       registers until the other side has seen its reset, start and done
       tagged with buffer index and capture number, a mismatched done dropped.
     - bench runs core_reset and obs_reset
     - passed
   * - R5
     - The core reset can be released on any cycle of the four-cycle
       interleave, so in three resets of four each chain gets another chain's
       settings, and nothing ever realigns it.
     - high
     - Chain counter set by the fourth sample of a run of four marked samples,
       zeros until the first such run, misaligned runs of four realign and are
       counted.
     - bench run align
     - passed
   * - R6
     - In a receive period the reference is zero, every lag is zero, the peak
       ties at lag 0 and the fraction is 0/0, so the loop drives the delay to a
       clamp. Saturated lag sums give ties in the same way.
     - high
     - A result only with a valid reference, energy and peak above thresholds,
       no clipping, the peak in lags 1 to 14 and a positive denominator. Lag
       sums scaled, not wrapped.
     - bench run fail_codes
     - passed
   * - R7
     - Up to 12 measurements see one active setting within a symbol, and
       adding each update makes a gain of 1/4 diverge. A write that lands
       while a marker is between the delay and fraction stages gives one symbol
       the old integer and the new fraction.
     - high
     - Update taken from the active copy, pending flag until it is active, one
       snapshot of every setting per symbol carried with the marker.
     - bench run marker
     - passed
   * - R8
     - The capture start lands on whichever ``obs_clk`` edge follows, a whole
       chain sample. Equal delays on two chains then read one sample apart, and
       a phase near the synchronizer window jumps by a sample between
       captures.
     - high
     - Free-running sample counters in both domains latched at the first
       reference and observation samples, their difference corrects the lag.
       ``obs_clk`` assumed frequency-locked.
     - bench run obs_phase
     - passed
   * - R9
     - A free-running sequencer can measure chain 6 while the coupler still
       shows antenna 5. The loop also leaves the coupler network's own spread
       at the antennas.
     - medium
     - A measurement starts on a software write naming the chain, after the
       coupler is switched. Per-chain delay and phase set points are
       subtracted from the error.
     - bench run loop
     - passed
   * - R10
     - One lane per partition puts the filter centre at 16 cycles (latency 29
       against 23) and moves 4 samples a cycle against 8, and a rule of
       "nearest to 62,000 cells" could choose it.
     - medium
     - Two lanes kept while a partition synthesizes under about 110,000 cells,
       the planned size corrected instead.
     - first synthesis cell count
     - recorded in runs, first synthesis
   * - R11
     - OpenSTA moves a setup multicycle by the end clock's period unless told
       otherwise, so multicycle 0 against the 1,356 ps forwarded clock can put
       the capture before the launch and fail every bit by about 660 ps.
     - medium
     - Exceptions written so that launch and capture coincide, and one lane
       shown to pair same-instant edges for the rising and falling reference.
     - first timing run's rising and falling pairing report, the lane skew
       script's pairing guard, and the testbench assertion lane_edge_pairing
       (each forwarded clock edge leaves with the word it frames)
     - recorded in runs, lane window edge pairing and lane edge assertion
   * - S1
     - The loop wrote shadow = active + gain x error. A later signal measures
       larger, so adding the error pushes the delay further the wrong way
       until it reaches a clamp.
     - high
     - new = active - gain x (measurement - set point).
     - bench run loop
     - passed
   * - S2
     - A reset of one domain restarts that domain's time-stamp counter, so the
       origin difference between the two counters changes. The measured delay
       of every chain jumps by it, and the loop sends each delay to a clamp.
     - high
     - Common offset register, invalid after either reset. The first
       measurement after that only sets it and sends no result.
     - bench runs core_reset and obs_reset
     - passed
   * - S3
     - When the integer delay grows, the marked sample leaves the old tap and
       comes out again after the switch, so the marker is repeated. The last
       output of the old symbol is filtered from a window that mixes two
       settings.
     - high
     - Each output reads its window at one delay, the setting switches at the
       output whose centre is the marked sample, and the marker goes out once.
     - bench run marker
     - passed
   * - S4
     - The converter cannot tell which of the four chains of a lane is which,
       since the divider phase after reset is arbitrary and the samples carry
       no identity.
     - high
     - Forwarded clock started at alignment rising with chains 0 and 2,
       training word in chain 0's slot.
     - bench run align
     - passed
   * - S5
     - The chain-sample counter can advance in the middle of a sample index,
       so the reference time stamp of two chains of one lane differs by one
       sample and so do their measured delays.
     - high
     - Counter advanced in the observed lane's chain-0 slot, one count for all
       four chains of a sample index.
     - bench run obs_phase
     - passed
   * - S6
     - A software write during a measurement is overwritten by a result taken
       against the old setting, or the result corrects an error that the write
       already removed.
     - medium
     - Result dropped when the chain's settings changed after its measurement
       started or a software write was still waiting to go active at its
       start, judged per capture buffer. Software wins a write in the same
       cycle.
     - bench run contention
     - passed

Review of the reset handshake and the marker-run rule
-----------------------------------------------------

Two repairs changed the architecture after the plan was fixed: the reset
handshake of the clock-domain crossings, which replaced a fixed count of core
cycles after a reset, and the marker-run rule, by which only a run of four
marked valid samples aligns a lane and a lane starts at the first chain 0
output after any marker. They were reviewed as the plan was, apart from their
design and from the requirements, the specification and the interface note
alone. The review reported five faults of the handshake (H1
to H5), three of the marker rule (M1 to M3) and eleven places where the
documents were silent. Each fault was then read against the RTL and given a
run. One needed an RTL change, which its run showed (H4), four needed the
documents to say what the RTL does, one a new limit on the reset width, and
three are kept as stated behaviour.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 14 8

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - H1
     - A side that was reset clears its toggles and releases its request at
       one edge. If the other side sees the request fall a cycle before the
       cleared toggle, it stops clearing and takes the stale toggle as a new
       start, commit or answer (a phantom capture, a write applied again).
     - high
     - None needed in the RTL: the request passes a two-stage synchronizer and
       at least one more register before the other side's clear ends, a
       toggle only its synchronizer, and every received toggle's synchronizer
       and copy are held at zero while clearing. The specification now says
       so.
     - bench runs core_reset_short (short core resets after ``OBS_OFFSET``
       and ``MEAS_START`` writes), apb_reset_commit, core_reset, obs_reset
     - passed
   * - H2
     - Read literally, a side freezes while its own request waits, so two
       requests raised together (both resets at power-up) are never answered.
     - medium
     - The RTL clears and acknowledges whenever it sees the other side's
       request, own request or not. The specification's wording is corrected.
     - every bench run (both resets together at bring-up), bench run
       core_reset
     - passed
   * - H3
     - In the first cycles after an APB reset the APB side cannot tell an APB
       reset alone from both resets together, so ``BLOCK_STATUS`` and the
       error answer cannot both follow the documents.
     - medium
     - The RTL reads the domains' state through synchronizers that the APB
       reset does not clear, and a core access after an APB reset waits until
       the crossing runs, then is served or ends with ``apb_slverr``. The
       interface note now says so.
     - bench runs apb_reset (APB reset alone, access in its first cycle),
       reset_twice (access at the first ``pclk`` edge after both resets
       together, six release phases)
     - passed
   * - H4
     - A second short reset while the first reset's acknowledge is still seen
       raises no request, so the other side never sees it.
     - high
     - The RTL keeps such a reset and raises the request once the
       acknowledge has fallen. Its run showed that the crossing still ran for
       the one cycle in between, so an APB access that waited for the
       restart was sent, cleared by the new handshake and never answered.
       The crossing now stays frozen while a kept reset waits. The
       specification and the interface note say so.
     - bench run reset_twice (second core and APB resets swept over the end
       of the first one's handshake)
     - passed
   * - H5
     - A reset pulse narrower than the synchronizer flop can take may leave
       it undecided, so "a pulse of any width" cannot be met.
     - low
     - The interface note asks for pulses of at least 0.3 ns at the pin.
     - bench runs apb_reset (0.3 ns), core_reset_short (0.6 ns)
     - passed
   * - M1
     - While one chain of a lane is muted at every symbol start, an aligned
       lane never realigns, so a slip of the precoder's interleave goes unseen
       and settings go to the wrong chains.
     - medium
     - None: muting must never realign a lane, and a muted chain's marker
       cannot be trusted. The interface note states that the slip is seen at
       the next symbol start with four marked valid samples.
     - bench run muted_chain
     - stated
   * - M2
     - A realignment gives three chains their neighbours' settings for a
       symbol and clears their pending flags.
     - low
     - None: a realignment means the interleave slipped and the samples in
       flight are already misnumbered. It is counted in ``LANE_STATUS``, and
       the interface note's table of requests that meet gives the outcome.
     - bench run align
     - stated
   * - M3
     - A lane in training sends nothing until the precoder sends a symbol
       start, so the converter cannot train before traffic.
     - low
     - None: chain 0's slot, which carries the training word, is known only
       after alignment. The interface note (Lane output) states when the lane
       starts.
     - bench runs align, muted_start
     - stated

Of the silent places, the value a received toggle is cleared to and the
outcome of an access after an APB reset are now stated. A run of five to seven
marked samples is excluded by the 24-sample marker spacing, and the first
alignment after a reset is not counted, both by the existing text. The other
seven (the end of the restart window for refusal code 5, whether a core reset
alone changes ``BLOCK_STATUS`` bit 1, the capture number's width, clocks
stopped during a reset, the resets needed after test mode, whether the sample
registers clear in reset, and which copy of the lane's alignment the sequencer
reads) were not answered in this round.
