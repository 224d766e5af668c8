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
     - ``clk``, 1.0 GHz or 1.2 GHz in function by speed grade, 100 MHz in
       scan shift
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
     - Cycle
   * - ``src_valid``, ``src_sop``, ``src_cfg``, ``src_slice_start``,
       ``src_data[119:0]``
     - west, beside the logic region
     - input, 400 ps
     - beats in c0 to c3, ``src_slice_start`` read in c0 alone. Blocks
       start at least 6 cycles apart. A packet's two beats come between
       blocks and take effect in the cycle after the second.
   * - ``rc_valid``, ``rc_step[3:0]``, ``rc_force``
     - east, middle of the logic region
     - input, 550 ps
     - sampled in c1 alone
   * - ``row_valid``, ``row_sop``, ``row_slice_start``, ``row_data[59:0]``
     - east, beside the SRAM row
     - input, 500 ps
     - four beats in consecutive cycles, the first in c1 at the earliest
       and the last by c80, ``row_slice_start`` read with the first
   * - ``md_valid``, ``md_sop``, ``md_rgb_sample``, ``md_ycocg_sample``,
       ``md_fallback_sample``, ``md_rgb_residual``, ``md_ycocg_residual``,
       ``md_fallback_residual``
     - east, bands of the YCoCg, RGB and fallback paths from north to south
     - output, 450 ps
     - group g in c9 + g (g = 0 to 5), ``md_sop`` in c9 alone. The fields
       hold while ``md_valid`` is low. The first edge of a reset may
       change them.
   * - ``md_cost_valid``, ``md_rgb_cost``, ``md_ycocg_cost``,
       ``md_fallback_cost``, ``md_rgb_yield``, ``md_ycocg_yield``
     - east
     - output, 450 ps
     - c17, held until the next ``md_cost_valid``. The first edge of a
       reset may change the costs.
   * - ``md_error[3:0]``
     - east
     - output, 450 ps
     - sticky from the cycle after the event. Bit 1 rises in c1 of a block
       dropped for want of configuration and bit 2 in c2 of a block without
       its rate-control word.
   * - ``clk``
     - east, middle of the edge
     - clock
     -
   * - ``rst_n``
     - east
     - input, 550 ps in function, 4 ns in shift
     - any cycle, outputs cleared from the cycle after the first edge with
       ``rst_n`` at 0
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - east
     - 550 ps in, 450 ps out in function; 4 ns in shift
     - ``scan_en`` at 0 in function. In shift a bit leaves ``scan_out[n]``
       as many cycles after it entered ``scan_in[n]`` as chain n has flops,
       980 to 983 in the grades (Scan).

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

The tables below are generated from the final layout and the timing models,
and ``make views`` fails when they no longer match them. From release 1.1
every signal pin is placed from the list of release 1.0's final pins, so
the pin table is that of 1.0. The clock insertion delay of 1.1 is 11 to 14
ps less than 1.0's at SS and 3 to 5 ps less at FF.

.. include:: pin_sheet.rst

Speed grades
------------

The macro comes in two speed grades with the same RTL, outline, signal pins,
LEF abstract, function, latencies and port budgets outside the macro. Only the
layout inside differs, and with it the timing models, the parasitics and the
clock insertion delay. A top must take every view of one grade from that
grade's folder, and must not mix them.

.. list-table::
   :header-rows: 1

   * - Grade
     - Period in function
     - Views
     - Pin and latency sheet
     - Built by
   * - 1.0 GHz
     - 1000 ps
     - ``build/views``
     - ``doc/pin_sheet.rst``, above
     - ``make views``
   * - 1.2 GHz
     - 833 ps
     - ``build/views_1g2``
     - ``doc/pin_sheet_1g2.rst``, below
     - ``make GRADE=1g2 views``

The two grades' LEF files are the same text, and in release 1.3 the same as
release 1.2's. In release 1.3 the 1.2 GHz grade's clock insertion delay
differs from the 1.0 GHz grade's by -3 to +7 ps at SS and 0 to +5 ps at FF,
so a top balanced to one grade must allow for that when it takes the other,
and the insertion of each grade moved against release 1.2 (the pin sheets).
The 1.2 GHz grade's models have a minimum period of 774.5 ps at SS, against
896.0 ps for the 1.0 GHz grade (run 33). Its port budgets outside the macro
are those of the table above, so each port path has 167 ps less inside the
macro. The 1.2 GHz grade draws 31.4 mW on the sustained workload at TT (run
33, an estimate), and its own IR drop is 0.64% on ``VDD`` and 0.68% on
``VSS``.

The 1.2 GHz grade's clock insertion delay, from its own timing models and
read as the table above:

.. include:: pin_sheet_1g2.rst
   :start-after: These arcs carry no derate.

Compact derivative
------------------

The compact derivative is the 1.0 GHz grade laid out from release 1.4's RTL
in a smaller outline, for a slot of 98.10 x 156.96 um. Its function, ports,
latencies, port budgets and scan ports are those of the 1.0 GHz grade with
release 1.4's function. The outline, pin positions, supply straps, timing
models, clock insertion delay and the order of its scan chains are its own
(Scan), so a top must take every view from its folder and must not mix them
with a grade's.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 98.010 x 156.600 um (15,348 um2)
   * - signal pins
     - on M4 and M6, ``src_`` on the west edge from 31.680 to 55.648 um, all
       others on the east edge, in release 1.0's order on each edge
   * - supply pins
     - ``VSS`` on five M9 straps and ``VDD`` on four, 1.6 um wide at a 21.6
       um pitch, first centres at 6.48 and 17.28 um, from 1.071 to 155.529 um
   * - views
     - ``build/views_compact``, built by ``make DERIVATIVE=compact views``
   * - pin and latency sheet
     - ``doc/pin_sheet_compact.rst``, below

The rules of Placement hold unchanged: R0 or MY, the origin on the 8.64 um
grid in y and the 1.728 um grid in x, 1.08 um above a multiple of 5.4 um,
and a halo of 2.16 um. The models of run 42 give a minimum period of 889.4 ps
at SS, 632.4 ps at TT and 497.1 ps at FF, and clock to output of 302.2 to
419.4 ps at SS and 169.4 to 224.5 ps at FF (SS and FF are estimates). The
clock insertion delay is 13.0 to 14.3 ps longer than the 1.0 GHz grade's at
SS, 7.1 to 8.7 ps at TT and 5.0 to 6.0 ps at FF.

.. include:: pin_sheet_compact.rst
   :start-after: These arcs carry no derate.

``make DERIVATIVE=compact trial-top`` builds a trial top with two compact
copies from ``build/views_compact`` into ``build/trial_compact``, with the
constraints, pins and grid of the trial top below and an outline and macro
places of its own (``integration/config_compact.mk``,
``integration/macros_compact.tcl``). Its die is 263.898 x 183.060 um, with
``left_eye`` at (20.736, 17.280) um in MY and ``right_eye`` at (145.152,
17.280) um in R0. The channels are those of the release top, except the
centre one, 26.406 um, the narrowest on the 1.728 um grid that is at least the
release top's 25.326 um.

In run 42 every signal pin of both copies was connected, the supply check
passed, global routing used 3.36% of the tracks with no overflow, and
detailed routing ended with no violation. The views agreed with flat timing
within 0.7 ps on every path into and out of the macros.

.. list-table:: Worst slack of the compact trial top, run 42, ps
   :header-rows: 1

   * - Timing
     - Corner
     - Setup
     - Hold
   * - views
     - SS
     - 240.0
     - 47.1
   * - views
     - FF
     - 342.1
     - 12.6
   * - flat
     - SS
     - 80.6
     - 29.4
   * - flat
     - FF
     - 338.0
     - 11.3

Flat, the worst setup and the hold inside the copies equal the compact
block's own final report. The paths out of the compact macros have 12.6 ps of
hold at FF against 34.6 ps in the release trial top, and the top took 1,123
hold buffers against 627. The macro is not the cause: its clock to output at
FF starts at 169.4 ps, 2.9 ps later than the release macro's. The compact
trial top's own tree clocks its registers 34.4 ps later at FF than the
release trial top's (212.0 against 177.6 ps), while the macros' clock pins
come 8 to 12 ps later, so the top's capture registers stand further after
the launch inside the macros. Not run at this top: scan shift timing, the TT
view, IR drop, DRC beyond the router's own, LVS, the GDS merge and sign-off.

Wide-word derivative
--------------------

The wide-word derivative is the compact derivative with its row memory in
two ``fakeram7_256x256``. It keeps the compact derivative's die, signal and
supply pins, function, latencies, port budgets, scan ports and rules of
placement, so a top takes it in the compact derivative's place with the same
outline, pins and routing. Inside the macro only the SRAM row and what lies
around it have changed, and with them the scan chains, which are its own
(Scan).

A top that takes this macro in place of release 1.5's changes the
following, and nothing else:

- Every view comes from ``build/views_wide`` (``make DERIVATIVE=wide
  views``), the LEF included, whose blockages follow the new SRAM row.
- The timing models are new. Clock to output is 266.2 to 388.4 ps at SS and
  151.9 to 214.8 ps at FF, 17.5 ps earlier at FF than the compact macro's
  earliest, and the minimum period is 910.3 ps at SS, 646.7 ps at TT and
  509.9 ps at FF (SS and FF are estimates).
- The clock insertion delay is 37 to 45 ps shorter at SS, 24 to 34 ps at TT
  and 17 to 26 ps at FF, so a top that balanced its tree to the compact
  macro must balance it again.
- The block draws 26.47 mW on the sustained workload at TT against 27.37 mW,
  and the SRAM power stated for the IR analysis stays 6.0 mW in all, now
  3.0 mW for each of two macros (estimates).
- The test and repair hookups of the SRAMs are two in place of four.
- The scan chains hold 7,902 flops against 7,843, in 987 or 988 to a chain,
  so the shift takes 988 cycles a load, and the chain order, the scan DEF
  and the STIL protocol are the derivative's own (from release 1.7, Scan).

.. include:: pin_sheet_wide.rst
   :start-after: These arcs carry no derate.

``make DERIVATIVE=wide trial-top`` builds the compact trial top with two
wide-word copies from ``build/views_wide`` into ``build/trial_wide``
(``integration/config_wide.mk``, ``integration/macros_wide.tcl``), with the
same die and macro places as the compact trial top. In run 45 every signal
pin of both copies was connected, the supply check passed, global routing
used 3.34% of the tracks with no overflow, and the views agreed with flat
timing within 1.2 ps on every path into and out of the macros.

.. list-table:: Worst slack of the wide-word trial top, run 45, ps
   :header-rows: 1

   * - Timing
     - Corner
     - Setup
     - Hold
   * - views
     - SS
     - 234.8
     - 46.2
   * - views
     - FF
     - 342.2
     - 23.7
   * - flat
     - SS
     - 59.7
     - 33.7
   * - flat
     - FF
     - 343.1
     - 11.5

Flat, the worst setup and the hold inside the copies equal the wide-word
block's own final report. The paths out of the macros have 23.7 ps of hold
at FF, against 12.6 ps in the compact trial top, and the top took 713 hold
buffers against 1,123. Not run at this top: scan shift timing, the TT view,
IR drop, DRC beyond the router's own, LVS, the GDS merge and sign-off.

Memory test derivative
----------------------

The memory test derivative is the wide-word derivative with a memory test
of its two SRAMs and their test isolation, in the same die, with the same
SRAM places, function, latencies, port budgets and rules of placement. Five
pins are added on the east edge beside ``clk``, on M4 and M6. With
``test_mode`` and ``mbist_start`` at 0 the block behaves as the wide-word
derivative, so a top that takes it in the wide-word derivative's place
changes the following, and nothing else:

- The five test pins are connected: ``test_mode`` and ``mbist_start`` from
  the SoC's test controller, or tied to 0, and ``mbist_done`` and
  ``mbist_fail[1:0]`` to it (Memory test). ``test_mode`` must be 1 through
  the whole scan test (Scan).
- Every view comes from ``build/views_wide_mbist`` (``make
  DERIVATIVE=wide_mbist views``). The functional constraints and the timing
  models carry the test pins with 550 ps outside for the inputs and 450 ps
  for the outputs.
- The timing models are new. Clock to output is 261.4 to 451.2 ps at SS and
  156.3 to 254.1 ps at FF, the latest being ``scan_out[7]``, and the
  minimum period is 935.3 ps at SS, 656.1 ps at TT and 516.0 ps at FF (SS
  and FF are estimates).
- The scan chains hold 7,922 flops in 990 or 991 to a chain, and the chain
  order, scan DEF and STIL protocol are the level's own.

.. include:: pin_sheet_wide_mbist.rst
   :start-after: These arcs carry no derate.

``make DERIVATIVE=wide_mbist trial-top`` builds the compact trial top with
two copies from ``build/views_wide_mbist`` into ``build/trial_wide_mbist``
with a pair top of its own (``integration/rtl/dunoon_mpp_pair_mbist.sv``),
which drives ``test_mode`` and ``mbist_start`` of both copies from shared
top ports through a register for each copy and takes each copy's
``mbist_done`` and ``mbist_fail`` to ports of its own. Every signal pin of
both copies was connected, the supply check passed, global routing used
3.46% of the tracks with no overflow, detailed routing left no violation,
and the views agreed with flat timing within 0.9 ps on every path into and
out of the macros.

.. list-table:: Worst slack of the memory test trial top, run 52, ps
   :header-rows: 1

   * - Timing
     - Corner
     - Setup
     - Hold
     - Test pins, setup
     - Test pins, hold
   * - views
     - SS
     - 83.4
     - 47.1
     - 336.4
     - 94.8
   * - views
     - FF
     - 237.0
     - 37.3
     - 610.0
     - 41.1
   * - flat
     - SS
     - 34.7
     - 32.7
     - 336.3
     - 94.8
   * - flat
     - FF
     - 256.3
     - 11.6
     - 610.0
     - 41.1

The worst views setup is at ``scan_out[7]``, whose clock to output is
435 ps at SS. The test pins' columns give the worst path into the macros'
test inputs. Not run at this top: scan shift timing, the TT view, IR drop,
DRC beyond the router's own, LVS, the GDS merge and sign-off.

Placement
---------

Orientation
~~~~~~~~~~~

The macro is placed in R0 or MY. The trial top placed one copy in each
(runs 10 and 12), and both were connected, routed and timed with every slack
positive. MX and R180 were not tried and are not recommended, because no
origin then puts the M4 and the M6 pins on the top's tracks at once (at best
the 340 pins on M6 stay off track, computed from the pin positions of the
final DEF and the kit's tracks). They would also move the gaps between the M8
straps given below. Rotations by 90 degrees cannot be used, because the pins
on M4 and M6 and the straps on M8 would then run across the preferred
direction of their layers.

Origin
~~~~~~

The y coordinate of the origin must be a multiple of 0.192 um, the least
common multiple of the M4 and M6 pitches (0.048 and 0.064 um), so that the
signal pins land on the top's tracks when the top keeps the kit's track grid.
The trial top used a multiple of 8.64 um, which also falls on the 0.27 um
rows, and kept x on a 1.728 um grid, a whole number of sites and of M3, M5 and
M7 tracks. Other grids were not tried.

Halo
~~~~

The macro needs no space of its own beyond the outline. Its standard cells
stand 1.08 um inside the edge (the core margin), and no supply shape comes
closer to the edge than 0.93 um in the final DEF. Only the signal pins reach
the edge. Each is a short shape on M4 or M6 that touches the outline, and
because the abstract blocks M1 to M7 over the whole die it can only be reached
from outside, on its own layer. The top must therefore leave a band around the
outline where those wires can change layer. A placement and row halo of
2.16 um on every side does this. It is what the trial top used, where all 809
signal pins of each copy were connected and the router reported no violation
(runs 10 and 12). A smaller halo was not tried. With the halo and the core margin, the
nearest standard cells of the top and of the macro are 3.24 um apart.

Routing over the macro
~~~~~~~~~~~~~~~~~~~~~~

The top routes nothing on M1 to M7 over the macro. On M8 and M9 the macro's
straps and supply pins are the only obstructions, and the top may use the
space between them. The trial top routed no signal above M7, so only its
supply straps have crossed the macro.

Supply connection
~~~~~~~~~~~~~~~~~

The macro takes its supply at the M9 pins alone. Its M8 straps lie under
them and are obstructions to the top.

.. list-table:: Macro supply shapes, 1.6 um wide, from the origin in R0
   :header-rows: 1

   * - Layer
     - Net
     - Centre lines, um
     - Extent, um
   * - M9 pins, vertical
     - ``VSS``
     - x = 6.48 + 21.6 k (k = 0 to 4)
     - y = 1.071 to 176.589
   * - M9 pins, vertical
     - ``VDD``
     - x = 17.28 + 21.6 k (k = 0 to 4)
     - y = 1.071 to 176.589
   * - M8 straps, horizontal
     - ``VSS``
     - y = 6.48 + 10.8 k (k = 0 to 15)
     - x = 5.680 to 103.952
   * - M8 straps, horizontal
     - ``VDD``
     - y = 11.88 + 10.8 k (k = 0 to 15)
     - x = 11.608 to 109.352

The figures are measured in the final DEF (``6_final.def``) of the layout
flow. The grid script ``flow/pdn.tcl`` sets them with pitches of 10.8 um on
M8 and 21.6 um on M9, each at an offset of 5.4 um from the core corner at
(1.08, 1.08) um. In MY the x coordinates become 111.186 um minus those of the
table, and the y coordinates stay.

The top meets the macro's supply as follows:

- Its M8 straps under the macro are centred in the 3.8 um gaps between the
  macro's M8 straps, at 3.78 um plus a multiple of 5.4 um above the origin
  (R0 and MY). The trial top's straps were 1.6 um wide.
- Each such strap is joined to every M9 pin of its own net that it crosses.
  The V8 arrays must use a cut pitch of 0.114 um, because the default array
  breaks the wire rules at V8.
- Its M9 straps keep off the macro's M9 pins. Over the macro a top M9
  strap either lies in the 9.2 um between two pins or is left out.

In the trial top this gave each copy 85 vias on its five ``VDD`` pins and 80
on its five ``VSS`` pins (runs 10, 12 and 20).

Power
-----

Sign-off's power analysis of the sustained workload gives 27.3 mW at the
typical corner for the 1.0 GHz grade (run 33, release 1.3; 37.1 mW for release
1.0) and 31.4 mW for the 1.2 GHz grade (run 33). Each SRAM
counts about 2.1 mW, 0.6 mW from the internal power of its typical Liberty
view, now that its clock is gated, and the 1.5 mW that the limits state.
The SRAM's typical-only model makes this an estimate. At 0.7 V it is about
39 mA on each rail.

The static IR drop budget is 3% of the supply per rail, 21 mV at 0.7 V. The
drops of the top's grid and of the macro's grid add, so the budget is shared
between the two levels. The macro's own share, measured by the sign-off of
run 33 with the supplies fed at the M9 pins, is 0.67% (4.71 mV) on ``VSS``
and 0.56% on ``VDD`` in the 1.0 GHz grade, and 0.68% and 0.64% in the 1.2
GHz grade. It is an estimate, because the SRAM model is typical-only. That
leaves 2.32% of the supply, about 16.2 mV, per rail for the top's grid up to
the macro's M9 pins.
IR drop was not analysed at the trial top.

Reset and test
--------------

Reset
~~~~~

``rst_n`` is synchronous and active low. It is sampled on the rising edge of
``clk`` like the other inputs, with 550 ps outside the macro in function, so
the top drives it from a register on ``clk`` and keeps ``clk`` running while
it is low. One cycle low is enough. From the cycle after the first rising edge
with ``rst_n`` at 0 the control outputs are 0, no transfer is taken while
``rst_n`` is 0, and a transfer in the first cycle with ``rst_n`` at 1 is
taken. The testbench's reset run, part of the sign-off of run 20, applies
resets of one cycle inside a block, a packet and a row return and at c1, each
with a transfer in the first cycle after it. After reset every block is
dropped with ``md_error[1]`` until a legal configuration packet has been
taken.

Reset clears the control state alone. The configuration values, the row
memory and the datapath registers keep what they hold. The four-state run
holds ``rst_n`` at 0 for four cycles with no packet, checks the control
outputs after every edge from the first one in reset, and then sends one
block, which is dropped with ``md_error[1]``. It passed on the RTL and on the
final netlist in the own checks of run 20.

.. list-table:: Outputs after reset
   :header-rows: 1

   * - Outputs
     - Value
   * - ``md_valid``, ``md_sop``, ``md_cost_valid``, ``md_rgb_yield``,
       ``md_ycocg_yield``, ``md_error[3:0]`` (the control outputs)
     - 0 from the cycle after the first edge in reset, never unknown in the
       four-state run
   * - ``md_*_sample``, ``md_*_residual``
     - not reset and not checked by the four-state run. They are written by
       the first block's groups. The RGB and YCoCg fields stay undefined
       until the first group that is not forced.
   * - ``md_rgb_cost``, ``md_ycocg_cost``, ``md_fallback_cost``
     - not reset and not checked, written at the first ``md_cost_valid``
   * - ``scan_out[7:0]``
     - 0 in the RTL, where the chains do not exist yet. In the netlist each
       follows the last flop of its chain. Not checked, and not to be used
       in function.

The top must qualify the data outputs by ``md_valid`` and ``md_cost_valid``.

Scan
~~~~

The macro has full scan: every register of the netlist is a scan flop in
one of eight chains, from ``scan_in[n]`` to ``scan_out[n]`` on the east edge,
except the spare flops, which stand outside the chains with their inputs
tied. ``scan_en`` selects the scan input of every chain flop and the test
enable of every one of the 276 clock gates. The chains are stitched by
location after placement, chain 0 in the southern band of flops and chain 7
in the northern; the mode header change stitched its three new registers
into chain 5 of the 1.0 GHz grade and into chains 4 and 5 of the 1.2 GHz
grade (Spare cells and metal-only changes). The views
give the chains to layout tools as a scan DEF (``dunoon_mpp.scandef``) and
to test tools as a STIL protocol (``dunoon_mpp.stil``), both written from
the final netlist and the layout's chain record and checked against each
other and against the netlist (``scan_check.rpt``).

Protocol
^^^^^^^^

Scan runs at 100 MHz. In each 10 ns cycle the inputs, ``scan_en`` and
``scan_in`` change at 0 ns, the outputs are strobed at 4 ns, and ``clk``
rises at 5 ns and falls at the start of the next cycle. The STIL file's
procedures are these:

``test_setup``
   one cycle with ``clk`` at 0, ``scan_en`` at 0 and ``scan_in`` at 0.

``load_unload``
   ``scan_en`` at 1 and ``rst_n`` at 1, the other inputs at 0, then as many
   shift cycles as the longest chain has flops, each with one clock pulse.
   Each cycle takes one bit into every ``scan_in[n]`` and strobes one bit
   from every ``scan_out[n]``. A chain shorter than the longest takes its
   first bits as padding, which never reach its flops. The unload of one
   pattern is the load of the next.

``capture``
   ``scan_en`` at 0 and ``scan_in`` at 0, every other input (``rst_n``
   among them) at the pattern's value, the outputs strobed before the edge,
   and one clock pulse.

In shift, ``scan_en`` opens every clock gate through its test enable, so
every chain flop shifts whatever the gates' functional enables are, and
``rst_n`` at 1 keeps the reset out of the shift. In capture, each gate
passes the edge only where its functional enable, latched while ``clk`` is
low, is 1, as in function. A register behind a closed gate keeps the value
it was loaded with, and the next unload reads it so.

The four SRAM bank gates take ``scan_en`` too, so in shift each SRAM is
clocked in every cycle, with the chip enable, write enable, address and
write data that the shifting registers happen to give. The SRAMs read and
write at random while a pattern loads: their contents are lost, and their
read data at the capture edge cannot be known from the pattern. The 240
flops of ``predictor.row_pixels``, whose input cone holds the SRAM read
data, are therefore not compared, and the SRAMs themselves are not tested
by these patterns. The shipped levels have no memory test and no access to
the SRAM pins from the macro's ports; a top that needs their SRAMs tested
must do it through the function (write a row through the row return, read
it back through the prediction path), or take the memory test derivative.

In the memory test derivative, ``test_mode`` is held at 1 in every
procedure, ``test_setup`` included, as the group ``constant_inputs`` of its
STIL file. The SRAMs' chip enables are then off while ``scan_en`` is 1, so
their contents survive the load, and in capture a bypass stands in place of
their read data (specification, Memory test derivative). No flop is left out
of the compare there, and the SRAMs are tested by the memory test
(Memory test).

Each chain flop shifts through its inverting output ``QN``, so a chain
inverts a bit overall when its flops and the inverters on its hops are odd
in number. The STIL file gives that as ``ScanInversion 1`` and marks each
cell with ``!`` where the bit between it and the cell before is inverted;
the scan DEF gives the flops and their pins only.

.. list-table:: Chains of each level
   :header-rows: 1

   * - Level
     - Chains
     - Shift cycles a load
     - Test time a pattern
   * - 1.0 GHz grade, mode header change
     - chains 0 to 4, 6 and 7 of 980 flops; chain 5 of 983 flops, which inverts
     - 983
     - 9.84 us
   * - 1.2 GHz grade, mode header change
     - chains 0, 1, 3, 6 and 7 of 980 flops, chain 2 of 980 with two inverters on its hops, chain 4 of 982 with four; chain 5 of 981 flops, which inverts
     - 982
     - 9.83 us
   * - Compact derivative
     - chains 0 to 2 of 981 flops, which invert; chains 3 to 7 of 980, chain 7 with two inverters on its hops
     - 981
     - 9.82 us
   * - Wide-word derivative
     - chains 0 to 5 of 988 flops; chains 6 and 7 of 987, which invert
     - 988
     - 9.89 us

A pattern takes one load with the previous unload and one capture cycle,
so 64 patterns take 65 loads. Shift was timed in each level's sign-off at
10 ns with 4 ns outside every port, with 5.58 to 5.61 ns of setup slack at
SS; it was not timed at the trial top. In function ``scan_en`` must be held at 0. The function
mode's constraints set it so, and the equivalence of the final netlist with
the RTL was proved with it at 0. The timing models leave it free (Views).

Scan test and fault grading
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The scan test loads each pattern serially through ``scan_in`` in the order
of the level's scan DEF, takes one capture cycle and unloads through
``scan_out`` while the next pattern loads, in the simulator, on the level's
final netlist with the kit's cell models. Each captured bit and each output
before the capture edge is compared with the value that the level's RTL
gives when its registers hold the loaded state and it takes one clock with
the same inputs. The patterns are random: 64 per level from seed 1, ``rst_n``
at 0 in the capture of one pattern of eight. Registers that synthesis
removed are held at 0 in the RTL and listed in the report.

The fault grading runs the same 64 patterns and 65,536 more random ones
(seed 1) through a fault simulator of the project's own on the same
netlist, for stuck-at 0 and stuck-at 1 on every pin of every logic cell,
uncollapsed. Faults that break the load or the unload (scan inputs and
outputs of the chain flops, the scan path and port buffers, ``SE`` held at
0, the ``scan_en`` tree where it holds an ``SE`` pin at 0, the clock pins
and the clock tree) are credited to the shift. Faults that only the SRAM
read data or SRAM pins could reveal are counted apart. A fault is called
redundant only where a satisfiability query on the one-capture logic proves
that no pattern detects it, within 10 s a query; where a query finds a
pattern, the pattern is kept and passes the scan test like the others. The
random patterns that first detect a fault pass the scan test as well. The
coverage is an estimate from these random patterns and this fault model; it
is not the figure of a test tool's patterns, and no coverage target is set.

.. list-table:: Scan test and fault grading, run 50 (run 51, the release run, gave the same figures)
   :header-rows: 1

   * - Figure
     - 1.0 GHz grade
     - 1.2 GHz grade
     - Compact
     - Wide-word
   * - chain flops
     - 7,843
     - 7,843
     - 7,843
     - 7,902
   * - scan test patterns, ``rst_n`` at 0 in capture
     - 64, 8
     - 64, 8
     - 64, 8
     - 64, 8
   * - bits compared, captured and outputs
     - 486,592 and 38,208
     - 486,592 and 38,208
     - 486,592 and 38,208
     - 490,368 and 38,208
   * - left out a pattern (SRAM read data in the cone)
     - 240 flops of ``predictor.row_pixels``, no output
     - the same
     - the same
     - the same
   * - registers removed by synthesis, held at 0
     - 136
     - 136
     - 136
     - 136
   * - mismatches
     - 0
     - 0
     - 0
     - 0
   * - faults, uncollapsed
     - 232,048
     - 236,342
     - 233,204
     - 235,648
   * - detected by capture (by the 64 patterns)
     - 158,586 (136,989)
     - 161,418 (138,722)
     - 158,843 (140,920)
     - 158,645 (139,457)
   * - credited to the shift
     - 60,553
     - 61,659
     - 61,413
     - 61,422
   * - SRAM-only
     - 5,599
     - 5,281
     - 5,423
     - 8,955
   * - redundant, proved
     - 6,464
     - 7,133
     - 6,719
     - 5,763
   * - detectable, pattern found (patterns)
     - 846 (291)
     - 851 (297)
     - 806 (305)
     - 863 (291)
   * - undetected, not classified
     - 0
     - 0
     - 0
     - 0
   * - coverage after the 64 patterns (estimate)
     - 85.13%
     - 84.78%
     - 86.76%
     - 85.25%
   * - coverage after 65,600 patterns (estimate)
     - 94.44%
     - 94.39%
     - 94.45%
     - 93.39%
   * - with the found patterns (estimate)
     - 94.80%
     - 94.75%
     - 94.79%
     - 93.75%
   * - random patterns that first detect a fault, through the scan test
     - 1,234, 0 mismatches
     - 1,396, 0 mismatches
     - 1,216, 0 mismatches
     - 1,257, 0 mismatches

The largest groups of undetected faults, the design's test holes, are
these:

- ``predictor.row_pixels`` (about 3,700 faults in each level, SRAM-only):
  the read pair select and the logic between the SRAM read data and the
  240 flops, which no pattern can observe, since the read data at capture
  is not known.
- The SRAM pin logic (1,904 faults in the 1.0 GHz grade, 1,548 in the
  1.2 GHz grade, 1,724 in the compact derivative and 5,274 in the
  wide-word derivative, SRAM-only): address, enable and write data logic
  seen only at the SRAM pins. The wide-word derivative's write word of 240
  bits is selected from three held beats and the last beat on its way to
  the SRAM write data, so more of its logic lies there.
- ``row_memory.buffer_data`` (846 faults in the 1.0 GHz grade and the
  compact derivative, 830 in the 1.2 GHz grade, redundant; not in the
  wide-word derivative's row memory): the write data select's path from
  the held word reaches the buffer register only while the buffer's clock
  gate is closed, so in one capture it is seen at the SRAM write data pins
  alone.
  The solver proves it undetectable at any flop or output; the function
  would show it only through an SRAM write and read.
- ``cost_unit.nonzero`` (780 to 801 faults): random patterns seldom
  detect faults in the logic of the nonzero flags; the solver found
  patterns for all but 36 of them, which are redundant.
- ``cost_unit.code``, ``cost_unit.lambda_fallback``,
  ``cost_unit.lambda_midpoint``, ``cost_unit.difference`` and the convert
  units' ``pixel_mid`` and ``average_mid`` (about 75 to 270 faults each,
  redundant).

Of the redundant faults 87% (1.0 GHz grade) to 95% (wide-word derivative)
sit on an input of a cell whose other input is on the same net, where
synthesis used a two-input cell for one signal: one input of the pair
stuck at the value that does not control the cell leaves its output
unchanged.

Memory test
~~~~~~~~~~~

The memory test derivative tests both SRAMs with March C- at the functional
clock, on a solid and a checkerboard background, over all 256 words and all
256 bits (specification, Memory test derivative). The SoC's test controller
runs it as follows, with ``clk`` running at up to 1.0 GHz, ``test_mode`` and
``scan_en`` at 0:

#. Hold ``rst_n`` at 0 for at least one cycle, then release it.
#. Raise ``mbist_start`` and hold it.
#. Wait for ``mbist_done``, 5,121 cycles after the first edge that finds
   ``mbist_start`` at 1 (5.121 us at 1.0 GHz). A controller that waits
   longer than that without ``mbist_done`` must count the test as failed.
#. Read ``mbist_fail[0]`` (SRAM 0, ``row_memory.memories[0].sram``) and
   ``mbist_fail[1]`` (SRAM 1). Each is 1 if a read of its SRAM returned a
   wrong word.
#. Drop ``mbist_start``. ``mbist_done`` falls at the next edge.
#. Reset the block before function. The row memory holds the test's data,
   which the first block line of a slice never reads.

``mbist_start`` dropped before ``mbist_done`` ends the test, and a reset
during it stops it and starts it again while ``mbist_start`` stays 1. The
pins are timed at 1.0 GHz with 550 ps outside the macro for the inputs and
450 ps for the outputs, so the controller may drive and sample them on
``clk``. Each SRAM is clocked in every cycle of the test and draws about
1.5 mW (1.345 pJ an edge at 1.0 GHz and 0.13 mW of leakage, from its
typical-only Liberty view, an estimate), within the 3.0 mW a macro of the
IR analysis.

.. list-table:: Memory test results by SRAM, memory test bench
   :header-rows: 1

   * - SRAM model
     - ``mbist_fail[0]``
     - ``mbist_fail[1]``
     - Runs
   * - both good
     - 0
     - 0
     - RTL and final netlist
   * - a fault in SRAM 0 (each of the seven kinds)
     - 1
     - 0
     - RTL; ``stuck1`` also on the final netlist
   * - a fault in SRAM 1 (each of the seven kinds)
     - 0
     - 1
     - RTL; ``couple`` also on the final netlist

Spare cells and metal-only changes
----------------------------------

From release 1.3 both grades carry 420 spare cells in 35 groups for
metal-only changes, as the specification's section Spare cells plans them.
Each group holds a scan flop, an XOR2, two inverters, an AOI22, an OAI22, two
NAND2, two NOR2 and a buffer, all LVT, with a tie cell whose net holds every
spare input low. ``spares.txt`` in the views lists every spare with its place
and tie net, and the groups are drawn in ``runs/spares.png``. The spares are
part of the base layers and change nothing at the ports. Their inputs are
tied and their outputs open, so they draw only leakage, under 1 uW in all.

A change that must keep the base layers is made with ``make eco-metal
PATCH=eco/NAME.patch`` on the grade's routed layout. ``eco/README.rst`` gives
the patch lines and the stage. The procedure for a change of the RTL is:

1. The RTL change is made with its reason and a testbench case that fails
   without it.
2. The changed RTL is synthesized in a work folder of its own, and its
   netlist is compared with the released final netlist by the equivalence
   check. The registers whose next state differs are the changed ones.
3. For each of them the fan-in cone of the new netlist is followed back to
   nets that the released layout already has (registers, ports and nets
   whose function is unchanged). The cells that differ are mapped onto spare
   kinds: inverter, NAND2, NOR2, XOR2 and buffer as they are; AOI21 and
   OAI21 as AOI22 and OAI22 with both B pins on one net; AND2 and OR2 as a
   NAND2 or NOR2 and an inverter; wider gates as trees of these.
4. The spares come from the nearest group with enough free cells of each
   kind, measured from the centroid of the cone's inputs and loads, and a
   larger cone is split over neighbouring groups along its path. ``make
   eco-candidates`` lists the registers whose D cone fits the free spares of
   one group. A new or moved
   register takes a spare flop clocked from a leaf of its own clock gate,
   which the patch reader checks. Released cells that no longer drive
   anything are freed, with their inputs tied to the nearest group's tie net.
5. The stage's report must show no cell added, removed, resized or moved,
   and no routing violation, antenna violation or unrouted net. Every
   touched pin must keep 20 ps of setup at SS and 10 ps of hold at FF, and a
   path that misses is moved to a nearer group or given the spare buffer.
6. The own checks run on the variant's netlist as ``make rehearsal`` runs
   them (scan shift with the variant's chain table, equivalence against the
   changed RTL), and the whole sign-off runs with a copy of
   ``signoff/dunoon_mpp_mode_header.toml``, whose design description is the
   patched copy's, whose ``files.synth`` is the changed RTL's synthesized
   netlist and whose ``[frozen]`` table starts from the released final DEF,
   keeping the base layers, pins and outline. Testbench cases whose expected
   output changes get new names in ``tests/cases``, because the bench reads
   its cases from the project's root.

A register that synthesis had removed, because the released RTL never read
it, comes back with a ``new`` line on a spare flop, under the name that
synthesis of the changed RTL gives it, and is stitched into a scan chain by
metal.

A moved register and its spare flop exchange names, because sign-off pairs
the registers of the layout with those of the synthesized netlist by name.
The flop cell left at the register's former place then carries the spare's
name, tied and free for a later change.

Release 1.4 is such a change in both grades. A midpoint path yields when its
rate plus the coder's 2-bit mode header exceeds the bit limit, where releases
1.0 to 1.3 yield when the rate alone exceeds it, and the cost leaves the
header out (the interface specification gives the rule). The change uses
seven spares in each grade: the scan flops of g18, g19 and g20 as the three
registers of bit 1 of the bit limit, two inverters, and a NOR2 and an
inverter beside the yield comparators in the 1.0 GHz grade (g22) or beside
the limit registers in the 1.2 GHz grade (g20). ``eco/README.rst`` gives each
spare and the reason for it. After it 378 spares are free, 32 of them scan
flops. Every logic cell outside the SRAM pin channels lies within 12.96 um
of a free spare of each other kind, but up to 19.8 um from a free scan flop
(913 cells beyond 15 um in the 1.0 GHz grade, 985 in the 1.2 GHz grade),
because g18 to g20 have none left. ``spares.txt`` in the
views gives each spare's state. The ports, pins, LEF abstract, latencies and
block rate are unchanged, and the timing figures of both grades are within
0.2 ps of release 1.3's (runs 36 and 37).

``eco/rehearsal.patch`` is such a change on the 1.0 GHz grade, made to prove
the flow. It keeps the function, and moves ``predictor.mean_q[5]`` and its D
cone onto group g19, 11.7 um away. It is rebuilt and signed off by ``make
rehearsal-signoff``, and it is not a release (run 34).

Views
-----

``make views`` writes the hand-off views of the release, from release 1.4
on those of the mode header change's final layout, into ``build/views``,
checks them against the final netlist and DEF, and lists them in a manifest.
It builds the change from the base first where either is missing or stale. It reads the final stage as it stands, so a current
layout is not run again.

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
   * - ``dunoon_mpp_SS.spef``, ``dunoon_mpp_TT.spef``,
       ``dunoon_mpp_FF.spef``
     - extracted parasitics at the slow, typical and fast corners, three
       copies of one extraction
   * - ``dunoon_mpp_func.sdc``, ``dunoon_mpp_shift.sdc``
     - constraints of function and scan shift as timed on the final layout
   * - ``pin_sheet.rst``
     - pin groups, supply straps and clock insertion delay, as included in
       the section Pin and latency sheet
   * - ``spares.txt``
     - every spare cell with its group, kind, cell, place and tie net, and
       each group's centre
   * - ``dunoon_mpp.scandef``
     - the scan chains as a DEF ``SCANCHAINS`` section: each chain from
       ``START PIN scan_in[n]`` to ``STOP PIN scan_out[n]``, its flops in
       shift order with their ``SI`` input and ``QN`` output (Scan)
   * - ``dunoon_mpp.stil``
     - test protocol in STIL: signals and groups, the eight chains with
       their lengths, inversions and cells, the 100 MHz waveform table and
       the ``load_unload``, ``capture`` and ``test_setup`` procedures (Scan)
   * - ``dunoon_mpp_patterns.stil``
     - the scan test's 64 patterns with their expected responses, calling
       the procedures of ``dunoon_mpp.stil``
   * - ``scan_check.rpt``
     - the chains traced in the final netlist against the scan DEF, the
       STIL files against both, and the two damaged STIL files that must
       fail
   * - ``check.rpt``
     - result of the view check and of the comparison of the pin sheet
   * - ``MANIFEST``
     - size and SHA-256 of every file above, the commit, the run label and
       the files that are estimates

The LEF blocks M1 to M7 over the whole die, so the top level cannot route a
signal through the macro below M8. On M8 and M9 only the macro's own straps
are obstructions (the M8 straps and the M9 supply pins), and the top can
route across the macro between them. The signal pins lie on the die edge and
are reached from outside the outline.

The kit has one RC set, so the three SPEF files are copies of one
extraction of the final layout and carry one checksum in the manifest. They
are named by corner, as the timing models are, so that a top level reads
each corner's parasitics by the same rule, and a later kit with RC corners
changes their content and not the names.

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
and SRAMs (10,580 um2 in run 20), not that of the die.

.. list-table:: Model figures of the 1.0 GHz grade, run 33 (SS and FF are estimates)
   :header-rows: 1

   * - Corner
     - Clock to output, smallest slew and load
     - Minimum period of ``clk``
   * - SS
     - 293 to 403 ps
     - 896 ps
   * - TT
     - 213 to 288 ps
     - 638 ps
   * - FF
     - 167 to 222 ps
     - 502 ps

The SDC files are written from ``constraints/func.sdc`` and
``constraints/shift.sdc`` on the extracted layout at SS. The port budgets,
which count from the mean clock arrival at the registers, refer there to the
clock pin of the register nearest that mean (``-reference_pin``), so the
files need no other script. They time the macro on its own, with its
netlist and SPEF.

The check fails on any of these:

- a port of the netlist missing from the LEF, a timing model or a SPEF, or
  with another direction there
- a pin of the LEF whose shapes differ from those of the DEF
- a LEF size or a GDS extent other than the die of the DEF, a GDS that
  cannot be read or whose top cell is not ``dunoon_mpp``
- M1 to M7 not blocked over the whole die, or M8 and M9 blocked
- a timing model whose library is not named for its corner, an output that
  is not faster at TT than at SS and at FF than at TT, or two corners with
  the same minimum period of ``clk``
- a SPEF cut short, a SPEF net that the DEF does not have, or a routed net
  of the DEF without parasitics
- a mode SDC without a clock, or with a port other than the clock that lacks
  its minimum or maximum delay

The period condition catches a fast model written with the slow corner
loaded as well. The check was seen to fail on copies of the views with a
LEF pin removed, a LEF pin moved by 0.048 um, a pin of the TT model turned
into an output, the SS model in place of the TT or the FF one, a SPEF cut
in the middle of a net, a SPEF without its last 100 nets, a GDS cut short,
and a shift SDC without the delays of one port.

The pin sheet is written from the final DEF and the three timing models.
``make views`` compares it with the sheet included in the section Pin and
latency sheet, prints the difference, and fails when they differ. A
layout change that moves a pin or the clock tree therefore requires the new
sheet to be copied into the documentation. The comparison was seen to fail
on a sheet with one pin span changed by hand.

The manifest is written last, once the check has passed, and again on every
run. It gives the commit of the work tree, marked dirty when it has
uncommitted or untracked changes, and the run label set with ``RUN``
(``make views RUN=13``, ``unrecorded`` by default). Files that rest on the
SRAM's typical-only timing view are marked as estimates:

.. list-table::
   :header-rows: 1

   * - File
     - Estimate
     - Reason
   * - ``dunoon_mpp_SS.lib``, ``dunoon_mpp_FF.lib``
     - yes
     - the SRAM arcs take the typical view at another corner
   * - ``check.rpt``
     - yes
     - it prints the clock-to-output and period figures of the SS and FF
       models
   * - ``dunoon_mpp_TT.lib``
     - no
     - the SRAM's view is given for the TT conditions (0.7 V, 25 C)
   * - ``dunoon_mpp_func.sdc``, ``dunoon_mpp_shift.sdc``
     - no
     - they hold constraints and no delay
   * - ``pin_sheet.rst``
     - no
     - its insertion delays end at registers, and each SRAM has a clock
       buffer of its own, so the SRAM view does not enter them
   * - GDS, LEF, netlist, SPEF
     - no
     - they are read from the layout and hold no timing

Trial top
---------

The trial top ``dunoon_mpp_pair`` checks the hand-off views at a top level. It
places two copies of the macro as the headset SoC does, ``left_eye`` mirrored
(MY) and ``right_eye`` in R0, under the rules of Placement. Each copy has an
interface of its own at the top's ports. Every functional input of a copy,
``rst_n`` included, is driven by a register of the top, and every functional
output is captured by one, so the top's timing runs through the timing models
in both directions. ``clk``, ``rst_n`` and ``scan_en`` are shared, and
``scan_in`` and ``scan_out`` of each copy go straight to ports. The top's own
logic is these 1,582 registers. The RTL, constraints and layout scripts are in
``integration/``.

Its first run (run 08) found the timing models optimistic on the paths into
the macro, by up to 19.4 ps for setup and 15.6 ps for hold against flat
timing, because they had been written without the function mode's derates.
The models have carried those derates since, and in run 10 the views and
flat timing agree within 0.7 ps (Results).

Floorplan
~~~~~~~~~

Each copy turns its ``src_`` edge to a centre channel and its east edge, with
the ``md_``, ``rc_`` and ``row_`` pins and the clock, to an outer channel.
The registers of a copy stand in the channels next to its pins, outside a
placement and row halo of 2.16 um around each copy.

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
channel and the core margins. The height is the macro (177.660 um), the
16.2 um below it that carries the ``src_`` wires from the south edge to the
centre channel, 8.1 um above it and the core margins. The origins lie on
the 8.64 um grid in y and on the 1.728 um grid in x (Placement, Origin). The
west and east edges carry 682 pins each in 204 um, about as dense as the
macro's own east edge, so the port count needs no reduction.

Power grid
~~~~~~~~~~

In the channels the top repeats the macro's rails and straps on M1, M2 and M5
to M7. Straps of 1.6 um on M8 (10.8 um pitch) and M9 (21.6 um pitch, the top's
supply pins) span the die. Over each copy the M8 straps lie midway in the gaps
of the macro's own M8 straps, as Placement (Supply connection) requires, and a
macro grid places the M8 to M9 vias where a strap crosses a supply pin of its
net. With the top's core corner at 1.08 um, the M8 offset of 3.78 um does this
for an origin 1.08 um above a multiple of 5.4 um, as 17.28 um is. Over
``left_eye`` the top's M9 straps would fall on the macro's M9 pins and are
left out, and over ``right_eye`` they pass between them. M8 and M9 are given
the resistances of the block's final report before the supply check.

Clocking
~~~~~~~~

The timing models give the clock delay inside the macro as clock tree paths
of ``clk``, about 230 ps at SS (Pin and latency sheet). The tree builder
takes that delay as the insertion delay of the macro clock pin and starts the
copies' clock pins early by it, so no latency is set by hand. The result is
checked in the flat timing below, where the macros' own registers are clocked
31 ps after the top's at SS and 15 to 16 ps after them at FF.

.. list-table:: Mean clock arrival, ps
   :header-rows: 1

   * - Corner
     - Top registers
     - ``clk`` pin of each copy
     - Registers inside each copy, flat
   * - SS
     - 310.8
     - 112.6, 112.3
     - 341.6, 341.5
   * - FF
     - 190.0
     - 73.8, 72.4
     - 206.0, 204.8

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

The figures are from the trial top of run 20, one run of ``make trial-top``
on the views of that layout (commit d074c58, release 1.1). Timing that
rests on the SRAM's typical-only view is an estimate. Run 35 repeated the
trial top of both grades on the views of release 1.3, and every slack stayed
positive, with the views within 0.7 ps (1.0 GHz) and 1.1 ps (1.2 GHz) of flat
timing at the macros' pins (``runs/14_release_1_3.rst``).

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
     - 1,582 registers, 1,613 port buffers, 681 hold buffers and the
       clock tree

.. list-table:: Worst slack of the paths into and out of the macros, both copies, ps
   :header-rows: 1

   * - Path
     - Corner
     - Views
     - Flat
   * - into, setup
     - SS
     - 351.7
     - 351.6
   * - into, setup
     - FF
     - 642.0
     - 642.0
   * - into, hold
     - SS
     - 95.0
     - 95.0
   * - into, hold
     - FF
     - 36.0
     - 36.0
   * - out, setup
     - SS
     - 685.7
     - 686.4
   * - out, setup
     - FF
     - 817.8
     - 818.4
   * - out, hold
     - SS
     - 47.5
     - 47.5
   * - out, hold
     - FF
     - 23.1
     - 23.2

Views and flat timing agree within 0.1 ps on the paths into the macros and
within 0.7 ps on those out of them. On the layout of release 1.0 (run 12)
hold into the macros at SS read 1.7 ps better with the views than flat, on
the input ``rc_step[3]``. The first run (run 08) wrote the models without
derates. Hold into the macros then read 9.3 ps (FF) and 15.6 ps (SS)
better with the views than flat, and setup up to 19.4 ps better, because the
models hold the macro's clock tree and input paths inside their setup and
hold tables, where the top's 5% derate does not reach. Written with the
derates of the function mode, the models carry that variation themselves.
Their clock-to-output arcs come out unchanged, and the paths out of the
macros agreed in every run.

.. list-table:: Worst slack of the whole top, ps
   :header-rows: 1

   * - Timing
     - Corner
     - Setup
     - Hold
     - Hold inside each copy, register to register
   * - views
     - SS
     - 235.6
     - 42.0
     -
   * - views
     - FF
     - 344.2
     - 23.1
     -
   * - flat
     - SS
     - 62.3
     - 31.0
     - 31.0, 31.0
   * - flat
     - FF
     - 343.4
     - 10.5
     - 10.5, 10.5

Hold inside the copies in flat timing equals the block's own final report on
the same layout (+10.5 ps at FF, +31.0 ps at SS). The block's sign-off of
run 20 read +9.3 ps at FF. No hold was lost inside the block by timing it in
place. The worst flat setup slack, 62.3 ps at SS, is inside the block too.

Not run at the top: scan shift timing, the TT view, IR drop, DRC beyond the
router's own, LVS, the GDS merge and sign-off.

The same trial top, with the 1.2 GHz grade's views and its constraints at 833
ps (``make GRADE=1g2 trial-top``, run 30), routed with no overflow, and every
slack is positive. On the paths into and out of the macros the views came
within 0.9 ps of flat timing.

.. list-table:: Worst slack of the whole top at 833 ps, ps
   :header-rows: 1

   * - Timing
     - Corner
     - Setup
     - Hold
     - Hold inside each copy, register to register
   * - views
     - SS
     - 46.7
     - 48.2
     -
   * - views
     - FF
     - 165.3
     - 25.3
     -
   * - flat
     - SS
     - 33.8
     - 31.6
     - 31.6, 31.6
   * - flat
     - FF
     - 173.3
     - 11.5
     - 11.5, 11.5

Hold inside the copies in flat timing equals the 1.2 GHz grade's own final
report (+11.5 ps at FF); its sign-off read +10.3 ps. The worst flat setup
slack, 33.8 ps at SS, lies inside a copy (``cost_unit.rate_cost[43]``), the
same path and slack as in the block alone. The block's own worst path, +29.2
ps from its ``rst_n`` port to ``source_port.config_gate``, has 292 ps to spare
in the top, whose register drives ``rst_n`` instead of the 550 ps budget.
