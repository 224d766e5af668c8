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
the SRAMs are timed in them. They carry no driving cell or uncertainty,
which the top applies itself. They are written with the derates of the
function mode, because their setup and hold tables hold the macro's clock
tree and input paths, which the top's derate cannot reach. Their
clock-to-output arcs come out without derate, and the top derates them as
cell arcs. ``scan_en`` is left free, so the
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
     - 301 to 408 ps
     - 899 ps
   * - TT
     - 219 to 292 ps
     - 638 ps
   * - FF
     - 171 to 226 ps
     - 499 ps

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

Trial top
---------

The views are tried at a top level, ``dunoon_mpp_pair``, which places two
copies of the macro as the headset SoC does: ``left_eye``, mirrored (MY), and
``right_eye`` (R0). Each copy has an interface of its own at the top's ports.
Every functional input of a copy, ``rst_n`` included, is driven by a register
of the top, and every functional output is captured by one, so the top's
timing runs through the timing models in both directions. ``clk``, ``rst_n``
and ``scan_en`` are shared, and ``scan_in`` and ``scan_out`` of each copy go
straight to ports. The top's own logic is these 1,582 registers. The RTL,
constraints and layout scripts are in ``integration/``.

Floorplan
~~~~~~~~~

Each copy turns its ``src_`` edge to a centre channel and its east edge, with
the ``md_``, ``rc_`` and ``row_`` pins and the clock, to an outer channel.
The registers of a copy stand in the channels next to its pins.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 289.170 x 204.120 um, core 1.08 um inside it
   * - ``left_eye``
     - origin (20.736, 17.280) um, MY
   * - ``right_eye``
     - origin (157.248, 17.280) um, R0
   * - channels
     - 19.656 um at the west and east, 25.326 um in the centre, 16.2 um
       below the copies and 8.1 um above them
   * - ports on the west and east edges
     - 682 each on M4 and M6: ``md_``, ``rc_``, ``row_`` and scan ports of
       the copy on that side
   * - ports on the south edge
     - 124 ``src_`` ports of each copy on M5 and M7, on either side of
       ``clk``, ``rst_n`` and ``scan_en`` at the middle

The width is two macros (2 x 111.186 um), two outer channels, the centre
channel and the core margins. The height is the macro (177.660 um), the 16.2 um
below it that carries the ``src_`` wires from the south edge to the centre
channel, 8.1 um above it and the core margins. The origins lie on the
8.64 um grid in y, which is common to the rows and the M2, M4 and M6 tracks,
and on the 1.728 um grid in x, so that the macro pins land on the top's
tracks. The west and east edges carry 682 pins each in 204 um, about as
dense as the macro's own east edge, so the port count needs no reduction.

Power grid
~~~~~~~~~~

In the channels the top repeats the macro's rails and straps on M1, M2 and
M5 to M7. Straps of 1.6 um on M8 (10.8 um pitch) and M9 (21.6 um pitch, the
top's supply pins) span the die. Each M8 strap runs midway between two of the
macro's own M8 straps, which stand 5.4 um apart from 6.48 um above the macro
origin, and a macro grid places the M8 to M9 vias where it crosses a supply
pin of its net. The M8 offset of 3.78 um does this for an origin 1.08 um
above a multiple of 5.4 um, as 17.28 um is. Over ``left_eye`` the top's M9
straps would fall on the macro's M9 pins and are left out, and over
``right_eye`` they pass between them. M8 and M9 are given the resistances of
the block's final report before the supply check.

Clocking
~~~~~~~~

The timing models give the clock delay inside the macro as clock tree paths
of ``clk``, about 230 ps at SS. The tree builder
takes that delay as the insertion delay of the macro clock pin and starts the
copies' clock pins early by it, so no latency is set by hand. The result is
checked in the flat timing below, where the macros' own registers are clocked
20 ps after the top's at SS and 12 to 15 ps after them at FF.

.. list-table:: Mean clock arrival, ps
   :header-rows: 1

   * - Corner
     - Top registers
     - ``clk`` pin of each copy
     - Registers inside each copy, flat
   * - SS
     - 342.7
     - 131.6, 131.8
     - 362.9, 363.2
   * - FF
     - 202.2
     - 78.2, 81.2
     - 214.1, 217.1

Constraints
~~~~~~~~~~~

``integration/constraints.sdc`` has the clock, uncertainty and derates of
``constraints/func.sdc`` and holds ``scan_en`` at 0. The derate of the row
memory applies in flat timing, where its view is loaded. Every port has
500 ps outside for setup and 100 ps for hold, counted from the mean clock
arrival at the top's registers. The far side of each port is taken to be a
register of the SoC on the same tree. The repair margins of the layout are
those of the block, 20 ps for setup and 5 ps for hold.

Running it
~~~~~~~~~~

``make trial-top`` makes the views first if they are out of date. It then
synthesizes the top with the macros as their SS view, runs the layout flow
from floorplan to detailed routing in ``build/trial/flow``, extracts the
routed top, and checks its macro pins and supply grid. Four timing sessions
follow, each with one corner loaded: with the views at SS and FF, and flat at
SS and FF. Flat, the macros are their final netlist with their own
parasitics read under each instance, with the standard-cell and SRAM
libraries of the corner. It ends with ``build/trial/trial.rpt``, which fails
on any of these:

- an unconnected macro pin, or a macro pin without timing in a view
- negative slack on any path in the four sessions
- a failed supply check of ``VDD`` or ``VSS``, or a copy whose ``VDD`` or
  ``VSS`` pins no via of the top reaches
- overflow at global routing
- a missing or incomplete result of any step

The report was seen to fail on a copy of the SS view without
``md_error[2]``, on a copy of the routed top with ``right_eye/rc_step[2]``
disconnected, on a copy whose grid was built without the macro grid, with a
hold uncertainty of 60 ps at FF, on a global routing log with an overflow,
and with a timing result missing.

Results
~~~~~~~

The figures are from run 10, one run of ``make trial-top`` on the views made
by ``make views`` at commit 8d6220b with the derates in the models. It took
82 s on 4 threads, the views included. Timing that rests on the SRAM's
typical-only view is an estimate.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - macro pins
     - 809 signal pins on each copy, none unconnected
   * - supply check
     - ``VDD`` and ``VSS`` pass; 85 vias on the five ``VDD`` pins and 80 on
       the five ``VSS`` pins of each copy
   * - global routing
     - no overflow, 3.3% of the tracks used
   * - detailed routing
     - no violations
   * - cells of the top
     - 1,582 registers, 1,613 port buffers, 924 hold buffers, 123 clock
       buffers

.. list-table:: Worst slack of the paths into and out of the macros, both copies, ps
   :header-rows: 1

   * - Path
     - Corner
     - Views
     - Flat
   * - into, setup
     - SS
     - 381.5
     - 381.5
   * - into, setup
     - FF
     - 648.4
     - 648.5
   * - into, hold
     - SS
     - 87.0
     - 87.1
   * - into, hold
     - FF
     - 40.0
     - 40.0
   * - out, setup
     - SS
     - 652.8
     - 653.5
   * - out, setup
     - FF
     - 802.0
     - 802.6
   * - out, hold
     - SS
     - 44.1
     - 44.1
   * - out, hold
     - FF
     - 21.2
     - 21.2

Views and flat timing agree within 0.1 ps on the paths into the macros and
within 0.7 ps on those out of them. The first run (run 08) wrote the models
without derates. Hold into the macros then read 9.3 ps (FF) and 15.6 ps (SS)
better with the views than flat, and setup up to 19.4 ps better, because the
models hold the macro's clock tree and input paths inside their setup and
hold tables, where the top's 5% derate does not reach. Written with the
derates of the function mode, the models carry that variation themselves.
Their clock-to-output arcs come out unchanged, and the paths out of the
macros agreed in both runs.

.. list-table:: Worst slack of the whole top, ps
   :header-rows: 1

   * - Timing
     - Corner
     - Setup
     - Hold
     - Hold inside each copy, register to register
   * - views
     - SS
     - 241.1
     - 44.1
     -
   * - views
     - FF
     - 343.2
     - 21.2
     -
   * - flat
     - SS
     - 70.7
     - 21.0
     - 21.0, 21.0
   * - flat
     - FF
     - 338.1
     - 5.7
     - 5.7, 5.7

Hold inside the copies in flat timing equals the block's own final report on
the same layout (+5.7 ps at FF, +21.0 ps at SS). The block's sign-off of
run 07 read +5.0 ps at FF. No hold was lost inside the block by timing it in
place. The worst flat setup slack, 70.7 ps at SS, is inside the block too.

Not run at the top: scan shift timing, the TT view, IR drop, DRC beyond the
router's own, LVS, the GDS merge and sign-off.
