Lane window edge pairing
========================

Each lane's data and slot are compared with their forwarded clock at the pins, on both edges of the
clock, by a multicycle of 0 for setup and -1 for hold from ``clk`` to the lane outputs. The
forwarded clock is ``clk`` divided by 2, so a multicycle counted in periods of the end clock moves
the check by a whole lane clock period (1356 ps) instead of one core period. We had to show that the
check pairs each launching ``clk`` edge with the lane clock edge of the same instant, for the rising
and the falling reference.

We ran ``constraints/report_lane_edges.tcl`` in OpenSTA at SS on lane 0 of the partition, on its
synthesized netlist (64,139 cells) with each of four ways of writing the pair of exceptions, then on
its first placed netlist (71,820 cells) with the chosen one. The script prints, for setup and hold
and for each edge of ``tx0_clk``, the worst bit with the time of its launching edge and of the edge
it is checked against, followed by the full paths::

    NETLIST=build/txcal_chan/synth/synth.v sta -no_init -exit constraints/report_lane_edges.tcl

Results
-------

Launch and capture times in ps, from the synthesized netlist. Only ``-start`` on both lines pairs
every check at one instant.

==========  ==========  =========  ===========  ==========
setup       hold        reference  setup check  hold check
==========  ==========  =========  ===========  ==========
``-end``    ``-end``    rising     678 / 0      0 / 0
                        falling    0 / -678     678 / 678
``-end``    ``-start``  rising     678 / 0      0 / -678
                        falling    0 / -678     678 / 0
``-start``  none        rising     678 / 678    0 / -678
                        falling    0 / 0        678 / 0
``-start``  ``-start``  rising     678 / 678    0 / 0
                        falling    0 / 0        678 / 678
==========  ==========  =========  ===========  ==========

With ``-end`` the setup check lands 678 ps before the launch and reads -745 ps on every bit, which
is the failure that the design review predicted (R11). Without the hold multicycle the hold check
moves one core period early and reads +781 ps, so it checks nothing. The constraints keep ``-start``
on both. At FF (``CORNER=FF``) they pair the same edges. The script exits with 1 when any of the four
checks pairs two different instants, as it did for the other three forms.

Excerpt from the placed netlist, lane 0, with the chosen exceptions::

    check  reference port               launch    capture     slack
    setup  rising    tx0_data[0]        678.00     678.00     -79.4
    setup  falling   tx0_data[0]          0.00       0.00     -79.4
    hold   rising    tx0_data[0]          0.00       0.00     116.5
    hold   falling   tx0_data[0]        678.00     678.00     116.5

       0.00    0.00   clock clk (rise edge)
       0.00    0.00 ^ g_lane[0].u_lane.u_tx.tx_data[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      61.44   61.44 v g_lane[0].u_lane.u_tx.tx_data[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      12.37   73.81 ^ txstage_inv_tx0_data_0/Y (INVx2_ASAP7_75t_L)
      25.57   99.39 ^ txstage_buf_tx0_data_0/Y (BUFx4f_ASAP7_75t_L)
              99.39   data arrival time
       0.00    0.00   clock tx0_clk (fall edge)
     -20.00  -20.00   clock uncertainty
      40.00   20.00   output external delay
             -79.39   slack (VIOLATED)

Not checked yet
---------------

The slack above is not the window. Before the clock tree the clocks are ideal, so the lane clock
lacks the divider's clock-to-output and port buffer that its data pass through, and setup reads
about 80 ps short. The window itself is measured once the tree is built, with propagated clocks and
extracted parasitics (``SPEF=`` to the same script), at SS and at FF. The pairing at
the top, through the partition's timing view, was seen only with a view written from the synthesized
partition.
