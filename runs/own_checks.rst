Own checks seen to fail
=======================

Each check that the project writes was run once on a bad input, and failed as it should. The bad
inputs were scratch copies under the build folder and are not kept.

==========================  ================================================  ==========================================
check                       bad input                                         result
==========================  ================================================  ==========================================
floorplan targets           top placed DEF with one lag SRAM turned from      ``FAIL ... in R0 (MY)``, exit 1
                            MY to R0
floorplan targets           top placed DEF with lag SRAM 1 moved onto lag     ``FAIL 18 macros fixed inside the core
                            SRAM 0                                            without overlap``, and its keep-out, exit 1
floorplan targets           top placed DEF whose VDD net connects only        ``FAIL 183828 supply pins on VDD and VSS``,
                            ``u_chan0``                                       exit 1
placed slack                the partition's report with its slack not listed  ``FAIL ... not listed``, exit 1
                            in the open items, and one with an unreadable     ``FAIL ... cannot read the worst slack``,
                            slack                                             exit 1
four-state reset check      a copy of the RTL whose reset synchronizer never  X on every ``tx*_slot``, ``tx*_clk`` and
                            asserts                                           ``apb_ready``, exit 1
lane edge pairing (R11)     the three other ways of writing the multicycle    exit 1, pairs at two instants
                            pair
Farrow coefficient design   the interface note with C2[2] = -438              mismatch printed, exit 1
==========================  ================================================  ==========================================
