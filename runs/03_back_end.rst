Runs 04 and 05: clock tree, routing and GDS
===========================================

Both runs start from the placement of run 03 (30,487 standard cells, setup
WNS +75.9 ps at SS with ideal clocks) and go to GDS with the flow of commit
1b17b2c, eight threads pinned. A rerun gave byte-identical databases at every
stage, and the GDS differed only in its time stamp.

SRAM clock pins
---------------

A trial tree with the SRAM clock pins left on ``clk`` showed that the tree
builder makes them sinks of the register tree, not of a tree of their own.
At SS they were reached at 200.7 to 250.7 ps against register latencies of
219.7 to 239.2 ps, so no pin was disconnected. ``flow/check_trees.tcl`` now
holds every SRAM clock pin to within 30 ps of the registers' mean arrival,
after the tree and on the final design, and checks that ``scan_en`` drives a
buffer tree. It failed as it should on an SRAM moved onto the root net
(-59.5 ps) and on the floorplan database (``scan_en`` on 8,104 pins of one
net).

Hold margin
-----------

A margin of 15 ps after the tree found 5,989 endpoints and added 5,914 hold
buffers, and the run was stopped there. Most endpoints were direct scan hops
from QN to SI with a median of 11 ps of hold slack, which meet hold and
were padded only for the margin. The worst real misses were port inputs
such as ``row_data[41]`` (-35.1 ps before repair), whose register behind a
clock gate is clocked 40 ps after the mean arrival. The margin was set to
5 ps, since the flow's final hold came within 1 ps of the sign-off's.

Skew bound
----------

Run 04 built the tree without a skew bound, and the builder may then spend
skew on timing, while the port registers must stay within 30 ps of the mean
arrival. Run 05 bounds it at 50 ps. A bound of 30 ps left the builder no
reserve for legalization and routing (37 ps), and it built the same tree as
at 50.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 05
   * - clock buffers
     - 506
     - 605
   * - tree skew by the builder (ps)
     - 19.5
     - 13.9
   * - hold buffers, tree and global route
     - 2,240 + 803
     - 2,667 + 769
   * - global route overflow
     - 0
     - 0
   * - detailed route violations
     - 0
     - 0
   * - setup at SS, sign-off (ps)
     - 62.9
     - 75.1
   * - hold at FF, sign-off (ps)
     - 3.7
     - 5.2
   * - clock skew, sign-off (ps)
     - 16.4
     - 14.9
   * - port registers off the mean arrival (ps)
     - 7.5
     - 6.2
   * - clock slew at TT (ps)
     - 23.8
     - 24.0
   * - power (mW)
     - 36.9
     - 37.3
   * - cell area, no fill or taps (um2)
     - 5,092
     - 5,150

The worst setup path at sign-off runs from
``cost_unit.fallback_width_second[1]`` to ``cost_unit.fallback_product[15]``
(75.1 ps at SS). The worst hold path is a scan hop into SI,
``fallback_path.lanes[2].unit.pred_l5[12]`` to
``fallback_path.lanes[0].unit.pred_l5[2]`` (5.2 ps at FF).

Not tried: clock wires set to M5, because the router's estimator prices the
clock trunks by their routing layers and ignores that setting. No ECO stage
was needed, since nothing failed after routing.
