Dunoon-MPP integration notes
============================

``dunoon_mpp`` is a hard macro for the ASAP7 kit, built at eight lanes. An XR
headset SoC places two copies, one for each eye's panel link, between the
display engine's block formatter on the west and the encoder's mode decision
on the east. The interface specification (Dunoon-MPP interface) gives every
port, its bit order and the outcome wherever requests meet. This sheet gives
what the top level needs to place, connect and time the macro.

Macro
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 111.186 x 177.660 um (west and east edges 1.6 times the north and
       south edges)
   * - signal pins
     - on M4 and M6, ``src_`` on the west edge, all others on the east edge
   * - routing inside the macro
     - M1 to M7
   * - supply pins
     - ``VDD`` and ``VSS`` on M9 straps, 1.6 um wide at a 21.6 um pitch
   * - supply
     - 0.7 V typical, 0.63 V at the slow corner
   * - clock
     - ``clk``, 1.0 GHz in function, 100 MHz in scan shift
   * - reset
     - ``rst_n``, synchronous, active low

Pin and latency sheet
---------------------

The sheet holds for ``LANES`` = 8, the value built. A block's c0 is the cycle
of its first source beat.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Budget outside the macro
     - Timing
   * - ``src_valid``, ``src_sop``, ``src_cfg``, ``src_slice_start``,
       ``src_data[119:0]``
     - west, beside the logic region
     - input, 400 ps
     - beats in c0 to c3; blocks at least 6 cycles apart
   * - ``rc_valid``, ``rc_step[3:0]``, ``rc_force``
     - east, middle of the logic region
     - input, 550 ps
     - the block's word in c1
   * - ``row_valid``, ``row_sop``, ``row_slice_start``, ``row_data[59:0]``
     - east, beside the SRAM row
     - input, 500 ps
     - four beats from c1 at the earliest, the last by c80
   * - ``md_valid``, ``md_sop`` and the sample and residual fields
     - east, bands of the YCoCg, RGB and fallback paths from north to south
     - output, 450 ps
     - group g in c9 + g (g = 0 to 5), ``md_sop`` in c9
   * - ``md_cost_valid``, the three costs and two yield flags
     - east
     - output, 450 ps
     - c17
   * - ``md_error[3:0]``
     - east
     - output, 450 ps
     - sticky, from the cycle after the event
   * - ``clk``
     - east, middle of the edge
     - clock
     -
   * - ``rst_n``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - east
     - 550 ps in, 450 ps out in function; 4 ns in shift
     -

.. list-table:: Latencies, fixed and cycle-exact
   :header-rows: 1

   * - Figure
     - Value
     - Bound
   * - sample at the west port to its reconstruction at ``md_``
     - at most 11 cycles
     - 12
   * - a block's first beat to its costs
     - 17 cycles
     - 23
   * - block interval
     - 6 cycles (2.7 Gpixel/s)
     - 8

All budgets count from the mean clock arrival at the macro's registers, as
the constraints in ``constraints/func.sdc`` give them, with 30 ps of setup
and 10 ps of hold uncertainty. Each port drives or is driven through a
register next to its pin.

Test
----

Scan shift runs at 100 MHz with ``scan_en`` at 1. The eight chains run from
``scan_in[n]`` to ``scan_out[n]``, and each is 980 flops long. Every scan
flop inverts, and each chain holds an even number of inversions, so a bit
leaves a chain as it entered. In function ``scan_en`` must be held at 0.

Power
-----

Sign-off's power analysis of the sustained workload gives 36.9 mW at the
typical corner, with the SRAMs taken at 1.5 mW each. The SRAM's typical-only
model makes this an estimate. The static IR drop inside the macro is within
3% of the supply per rail with the supplies fed at the M9 pins. The drop of
the top level's grid adds to it.

Views
-----

``make views`` writes the hand-off views of the final layout into
``build/views`` and checks them against the final netlist and DEF. It reads
the final stage as it stands, so a current layout is not run again.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``dunoon_mpp.gds``
     - final GDS, top cell ``dunoon_mpp``
   * - ``dunoon_mpp.lef``
     - abstract with the die size, the signal pins on M4 and M6, ``VDD``
       and ``VSS`` on M9, and the obstructions given below
   * - ``dunoon_mpp_SS.lib``, ``dunoon_mpp_TT.lib``, ``dunoon_mpp_FF.lib``
     - timing models at the slow, typical and fast corners
   * - ``dunoon_mpp.v``
     - final netlist
   * - ``dunoon_mpp.spef``
     - extracted parasitics, valid at every corner because the kit has one
       RC set
   * - ``dunoon_mpp_func.sdc``, ``dunoon_mpp_shift.sdc``
     - constraints of function and scan shift as timed on the final layout
   * - ``check.rpt``
     - result of the view check

The LEF blocks M1 to M7 over the whole die, so the top level cannot route a
signal through the macro below M8. On M8 and M9 only the macro's own straps
are obstructions (the M8 straps and the M9 supply pins), and the top can
route across the macro between them. The signal pins lie on the die edge and
are reached from outside the outline.

The timing models are written from ``constraints/views.sdc``, each in a
session with only its own corner loaded. They take ``clk`` at 1 GHz through
the macro's propagated tree, and the SRAM's view is loaded, so paths through
the SRAMs are timed in them. They carry no driving cell, uncertainty or
derate, which the top applies itself. ``scan_en`` is left free, so the
models hold the function and the scan arcs alike, and the top sets
``scan_en`` for each of its modes. The row memory has a typical view only,
which all three corners use. The ``area`` of the models is that of the cells
and SRAMs (10,653 um2), not that of the die.

.. list-table:: Model figures
   :header-rows: 1

   * - Corner
     - Clock to output, smallest slew and load
     - Minimum period of ``clk``
   * - SS
     - 289 to 416 ps
     - 856 ps
   * - TT
     - 212 to 298 ps
     - 608 ps
   * - FF
     - 167 to 230 ps
     - 477 ps

The SDC files are written from ``constraints/func.sdc`` and
``constraints/shift.sdc`` on the extracted layout at SS. The port budgets,
which count from the mean clock arrival at the registers, refer there to the
clock pin of the register nearest that mean (``-reference_pin``), so the
files need no other script. They time the macro on its own, with its
netlist and SPEF.

The check fails when a port of the netlist is missing from the LEF or from a
timing model or has another direction there, when the LEF size differs from
the die of the DEF, when M1 to M7 are not blocked over the whole die or M8
and M9 are, and when the SS and FF models share their clock-to-output arcs
or the minimum period of ``clk``. The last condition catches a fast model
written with the slow corner loaded as well.
