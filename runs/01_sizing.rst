Run 01: sizing at the first synthesis
=====================================

The first synthesis of the full RTL (commit ed6ac07) was run at six and at
eight lanes, at the slow corner with LVT cells, the register-keep policy and
the functional constraints at 1,000 ps.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells (SRAMs included)
     - Registers
     - Clock gates
     - Area (um2, SRAMs included)
     - Slack estimate (ps)
   * - 6
     - 16,121
     - 4,985
     - 181
     - 8,107
     - +24
   * - 8
     - 24,539
     - 7,648
     - 264
     - 9,452
     - +1

Both counts lie well below the planned 48,000 cells. The plan sets ``LANES``
to whichever value comes nearer that figure, so ``LANES`` is 8. The block
rate is then one block every 6 cycles, the sample latency 11 cycles and the
cost latency 17, all within the specification's bounds. The six-lane build
stays buildable and runs the directed case ``l6_directed``.

At six lanes the floorplan generator also has too few cells for a 54%
outline that holds the SRAM row (cells would fill 40% of the smallest such
outline under the definition used then), which points the same way.

The planned size was not reached because the plan's estimate counted more
logic than the three paths need. No logic was added to reach a size.
