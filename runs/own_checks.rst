Own checks seen to fail
=======================

Each check that the project writes was run once on a bad input, and failed as it should. The bad
inputs were scratch copies under the build folder and are not kept, except the testbench's cases,
which ``tests/bench_case.sh`` applies to a copy of the RTL (recorded in runs, lane edge pairing in
the testbench).

==========================  ================================================  ==========================================
check                       bad input                                         result
==========================  ================================================  ==========================================
floorplan targets           top placed DEF with one lag SRAM turned from      ``FAIL ... in R0 (MY)``, exit 1
                            MY to R0
floorplan targets           top placed DEF with lag SRAM 1 moved onto lag     ``FAIL 18 macros fixed inside the core
                            SRAM 0                                            without overlap``, and its keep-out, exit 1
floorplan targets           top placed DEF whose VDD net connects only        ``FAIL 183828 supply pins on VDD and VSS``,
                            ``u_chan0``                                       exit 1
floorplan targets           release 1.1's top placed DEF, whose tx pins the   ``FAIL 272 tx pins driven by
                            top drives through BUFx4f where BUFx6f is         BUFx4f_ASAP7_75t_L``, exit 1
                            expected
four-state reset check      a copy of the RTL whose reset synchronizer never  X on every ``tx*_slot``, ``tx*_clk`` and
                            asserts                                           ``apb_ready``, exit 1
lane edge pairing (R11)     the three other ways of writing the multicycle    exit 1, pairs at two instants
                            pair
lane edge pairing           the RTL with the divider one register late, and   ``lane edge pairing: lane 0 cycle 278``
assertion                   with data and slot one register late, from        on every lane, every run fails
                            ``tests/cases``
drop rule at a buffer       the sequencer freeing a capture buffer at the     run contention fails, 6 errors, first
taken again (contention)    error detector's result, as before commit         ``LOOP.dropped of chain 3 after a result
                            e49ba16, ``meas_seq_free_at_result.patch``        written during its capture, whose buffer
                                                                              a start of chain 3 took again is 0x0,
                                                                              expected 0x1``
Farrow coefficient design   the interface note with C2[2] = -438              mismatch printed, exit 1
==========================  ================================================  ==========================================

The round of the contention run that catches the buffer case starts chain 3 a second time 2 cycles
after the error detector's result, and waits for both results. On the RTL of commit e49ba16 the
contention run passes, as do the other eleven runs and the five of the extra bench. The round takes
the contention run from 26 us to 46 us of simulated time, and from about 4 s to 7 s of processor
time.

Checks of the routed levels
---------------------------

These were run on commit eecf2fe's layouts, each once on a bad input made in a scratch folder
outside the checkout.

==========================  ================================================  ==========================================
check                       bad input                                         result
==========================  ================================================  ==========================================
scan shift                  the partition's routed netlist with the scan      ``chain 2 FAIL: clk, 4044 flops, 144 of
                            input of one register of chain 2 tied to 0        257 bits wrong``, the other three chains
                                                                              pass, exit 1
equivalence                 the partition's routed netlist with the port      not equivalent, a difference found at
                            buffer of cfg_rdata[0] turned into an inverter    cfg_rdata[0], exit 1
routed check                a partition folder whose router report holds one  ``FAIL ... router DRC markers 1, not
                            marker                                            listed``, exit 1
flat timing, clock tree,    a top folder whose SPEF is empty                  ``missing routed result ...final.spef``,
lane skew                                                                     exit 1, for each of the three scripts
start utilization           the partition's configuration with its core 6 um  ``start utilization 63.87% is off the
                            wider (the netlist unchanged)                     target 68% by more than 1 point``, exit 1
figure judge                the flat setup figure at -5.0 ps, a lane's early  ``FAIL ... not listed in
                            edge at -45.0 ps, the core insertion at 700 ps    signoff/pending``, exit 1, for each
                            and the top's SLVT share at 30%, one file each
lane pin order              the top's DEF with ``tx3_data[7]`` and            ``FAIL north edge order as placed by the
                            ``tx3_data[8]`` swapped, and three more bad       pin script, 2 pins differ``, exit 1
                            copies in the run record "Lane pin order"
rail ends (top grid hook)   the first pass's top grid, M5 every 5.4 um        2,718 rail ends reported, the flow
                                                                              stops with FLW-0981
lane skew table             a checks folder with one partition row of the     ``expected 16 top rows and 4 partition
                            lane skew CSV removed                             rows``, exit 1
power breakdown             the top's cell table cut off within a row, and    ``unreadable loads for _42922_``, and
                            the table without the limits that give each       ``no assumed power for fakeram_256x64``,
                            SRAM's assumed power                              exit 1
equivalence, routed         trial V's routed netlist with its first AND2      second step ``NOT proved``, exit 2: a
partition in two steps      made an OR2, by                                   register of the Farrow differs
                            ``tests/cases/swap_netlist_gate.sh``
==========================  ================================================  ==========================================

The flat timing check also failed on a real layout: on the top of commit 79816cb it read
-1.01 ps of setup and -4.86 ps of hold at SS, -3.41 ps of hold at FF and -6.42 ps of shift hold at
FF, and the judge failed the three figures that ``signoff/pending`` did not list. The clock tree
and lane skew scripts were seen to fail on a missing input, and their figures at the judge, but
have not met a layout that misses its target; the SLVT share script was seen to fail only at the
judge. A fault in how these three measure is not covered by these runs.

Lane window apart from every other path
---------------------------------------

The placed slack and routed checks judge the paths that end at a lane port (``tx*``) apart from
all other paths. The flow puts the lane ports in a path group of their own at the end of each
timing report and writes one ``lane_window`` and one ``other_paths`` line for every kind of check.
Each group has its own key in ``signoff/pending`` (``placed_setup_txcal_lane`` for the lane window,
``placed_setup_txcal`` for the rest, and so on), so a lane window row covers no other path. A
report whose split lines do not read, that lacks a group, or whose worst slack is neither
group's, fails.

On the layouts of commit 9a80269 the checks read:

==========  ======  =====  ===========  ===========
level       stage   check  lane window  other paths
==========  ======  =====  ===========  ===========
txcal_chan  placed  setup  -82.8 ps     +11.8 ps
txcal       placed  setup  -84.3 ps     +24.2 ps
txcal_chan  routed  setup  +3.0 ps      +13.4 ps
txcal_chan  routed  hold   +3.1 ps      +4.2 ps
txcal       routed  setup  -18.1 ps     +43.5 ps
txcal       routed  hold   -18.1 ps     +6.3 ps
==========  ======  =====  ===========  ===========

The open row of the top's sign-off ``slack`` check names the items ``output_*/func/*``. On the
same top, sign-off's slack check alone failed output_setup and output_hold at SS and TT and
output_setup at FF (-17.9, -18.1, -6.8, -4.6 and -1.1 ps), all of them under that row, with
setup/func/SS at +44.3 ps and hold/func/FF at +6.9 ps.

Each check was run once on a bad input. The reports were copied from those layouts into a scratch
folder outside the checkout and changed by ``tests/cases/slack_line.sh``.

==========================  ================================================  ==========================================
check                       bad input                                         result
==========================  ================================================  ==========================================
placed slack                the top's report with all other paths at          ``FAIL ... setup slack of all other paths
                            -3.0 ps, the lane window row listed               -3.0 ps after placement, not listed as
                                                                              placed_setup_txcal``, exit 1
placed slack                the top's report without its ``lane_window``      ``FAIL txcal: 0 lines of lane_window
                            line                                              setup slack``, exit 1
placed slack                the top's report with ``none`` as the other       ``FAIL txcal: cannot read``, exit 1
                            paths' slack
placed slack                the top's report whose worst slack reads          ``FAIL ... neither the lane window's nor
                            -90.0 ps                                          that of the other paths``, exit 1
routed check                the top's final report with all other paths at    ``FAIL ... setup slack of all other paths
                            -2.0 ps of setup, the lane window rows listed     after routing -2.0 ps, not listed as
                                                                              routed_setup_txcal``, exit 1
routed check                the same with -1.5 ps of hold                     ``FAIL ... not listed as
                                                                              routed_hold_txcal``, exit 1
routed check                the top's final report without the other paths'   ``FAIL txcal: 0 lines of other_paths hold
                            hold line                                         slack``, exit 1
sign-off slack, top         a copy of the project whose functional SDC has    ``fail setup/func/SS: -0.005748 ns ...
                            320 ps of sample input delay in place of 270 ps   smp1_data[26] to u_smp_in.in_data[58]``,
                                                                              ``SIGNOFF FAIL``, exit 1
==========================  ================================================  ==========================================

The checks as they stood before passed the two inputs with a negative figure for the other paths,
because each read only the level's worst slack, which the lane window gives. On the sign-off
input, the former row ``txcal:slack`` opened setup/func/SS too and the run ended ``SIGNOFF
PARTIAL`` with exit 0.

Sign-off has no item finer than a kind of check in a mode at a corner, so output_setup/func/SS
covers the APB and scan outputs as well as the lanes. The flow's final report judges those apart
at SS and FF, and no own check times them at TT.
