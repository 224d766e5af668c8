Run 02 and 03: first placements at eight lanes
==============================================

Run 02 placed the eight-lane netlist (commit ed6ac07) with scan flops
swapped in after the floorplan, eight chains stitched after global
placement, clock gates in, 5% derates, 30 ps of setup uncertainty and the
port budgets from the mean clock arrival. Run 03 placed commit d995c82 after
the two fixes below.

Utilization
-----------

Run 02 sized the outline at 54% of standard cells over the core less the
SRAM keep-out, which gave a die of 103.7 x 165.8 um. The plan's worked
example counts cells and SRAMs over the whole core, and the sign-off figure
``utilisation_pct`` does the same. Under that definition run 02 stood at
61.6%. The generator and the floorplan check now use the plan's definition,
and run 03 starts placement at 54.03% on a die of 111.2 x 177.7 um.

Broadcast loads
---------------

The broadcast report on run 02 found 55 step bits of the lanes' L4 and L5
copies with 33 to 42 leaf loads, through the quantizer's and dequantizer's
shifters. The clone step after placement split them, but the cloned
registers power up apart from their originals, and the equivalence check of
the placed netlist could no longer pair them (exit 2, no answer). Each lane
now holds two copies of its step in L4 and in L5, each driving one half of
a shifter, and the clone step finds nothing left to clone.

.. code-block:: text

   run 02  broadcast: 55 registers above 32 leaf loads (33 to 42)
   run 03  broadcast: 1836 registers and clones, at most 20 leaf loads, 0 above 32

Paths
-----

Run 02's twenty worst paths all met timing, from +84.5 to +111 ps. Thirteen
run from the sequencer's group counter to the lanes' ``magnitude_l3``
registers, three from ``step_l4`` to ``quotient_l4`` and three from
``rst_n`` into control registers. No RTL change was needed for timing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02
     - Run 03
   * - Die (um)
     - 103.7 x 165.8
     - 111.2 x 177.7
   * - Utilization, cells and SRAMs over core
     - 61.6%
     - 54.0%
   * - Placed WNS at SS (ps)
     - +84.5
     - +75.9
   * - Registers above 32 leaf loads
     - 55
     - 0
   * - Equivalence of the placed netlist
     - proved before cloning
     - proved
   * - SLVT share of standard cells
     - 3.1%
     - 1.1%

Not run at this stage: clock tree, routing, hold at the fast corner with a
real tree, and the sign-off's timing with extracted parasitics.
