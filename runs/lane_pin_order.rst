Lane pin order
==============

The converter die gets its lane pin order as ``doc/lane_pin_order.rst``, which
``flow/lane_pin_order.tcl`` writes from the routed top. The script takes the
intended order from ``lane_group`` in ``flow/common/pins.tcl``, the same
procedure that the partition's pin script places from, so the order is written
down once. Before the script was added, the partition's pin script was rerun
with the procedure on the routed partition's floorplan, and all 68 tx pins
came out on the boxes they had.

Routed top
----------

We ran it on the top of commit eecf2fe (its partition is that of commit
d1842c6), in a scratch build folder whose ``txcal/final.def`` and
``txcal_chan/abstract`` are those layouts. Make was told with ``-o`` that both
are up to date, because their sources are in another folder::

  make pin-order BUILD=$SCRATCH -o $SCRATCH/txcal/final.def \
    -o $SCRATCH/txcal_chan/abstract/txcal_chan.lef

Every check passed, and the table was written::

  PASS  272 of 272 lane pins placed
  PASS  lane pins on the north edge
  PASS  north edge order as placed by the pin script
  PASS  lane 0 has its 34 pins together
  PASS  lane 0 clock at place 16 of 0 to 33 in its group
  ...
  PASS  lane 7 clock at place 16 of 0 to 33 in its group
  PASS  lane pins above their partition pins within 0.048 um

The lane pitch is 1.104 um in every lane, and every top pin stands exactly
above its partition pin (largest offset 0 um).

Swapped pair
------------

``tests/cases/swap_lane_pins.sh`` writes a copy of a DEF with the places of two
pins swapped, ``tx3_data[7]`` and ``tx3_data[8]`` unless told otherwise. The
copies stay in the scratch folder::

  tests/cases/swap_lane_pins.sh $SCRATCH/txcal/final.def $SCRATCH/swapped.def
  make pin-order BUILD=$SCRATCH -o $SCRATCH/txcal/final.def \
    -o $SCRATCH/txcal_chan/abstract/txcal_chan.lef \
    PIN_ORDER_DEF=$SCRATCH/swapped.def PIN_ORDER_OUT=$SCRATCH/swapped.rst

The script exited with 1 and wrote no table::

  FAIL  north edge order as placed by the pin script, 2 pins differ: tx3_data[8] at 172.044 um
        where tx3_data[7] is intended; tx3_data[7] at 173.148 um where tx3_data[8] is intended
  FAIL  lane pins above their partition pins within 0.048 um, not: tx3_data[7] +1.104 um;
        tx3_data[8] -1.104 um
  2 failed, .../swapped.rst not written

Three more bad copies were run the same way, so that each check has failed
once:

============================================  =========================================================
bad copy                                      failed checks
============================================  =========================================================
``tx3_data[7]`` and ``tx3_data[8]`` swapped   order, above the partition pins
``tx1_clk`` and ``tx1_data[0]`` swapped       order, lane 1 clock at place 0, above the partition pins
``tx2_slot`` and ``tx3_data[0]`` swapped      order, lanes 2 and 3 not together, above the partition
                                              pins
``tx3_data[7]`` moved to y = 200 um (sed)     north edge, lane 3 not together, lane 3 clock
============================================  =========================================================

Not checked
-----------

- The table's chain columns follow from the lane index, as "TXCAL interface",
  section Top level ports, gives it, and are not read from the layout.
- The script matches top pins to partition pins by name and does not trace the
  nets through the port buffers between them.
- The one-track allowance above the partition pins was not needed on this
  layout, so a snapped pin has not been seen.
- The CI step has not yet run in CI.
