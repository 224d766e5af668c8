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
