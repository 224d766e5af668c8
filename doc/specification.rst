Dunoon-MPP specification
========================

Dunoon-MPP trial-codes each 8x2 block of 10-bit RGB 4:4:4 video in three
paths at once for the mode decision of a VDC-M display stream encoder. The
paths are midpoint prediction in RGB, midpoint prediction in YCoCg-R, and
fallback, which is midpoint prediction in RGB at a fixed step size from the
configuration. For every block the mode decision receives each path's
reconstructed samples, its quantized residuals and its cost. Two copies serve
an XR headset, one for each eye's 3200x3200, 120 Hz panel link.

The block is hardened as one flat ASAP7 macro, ``dunoon_mpp``, with four
``fakeram_256x128`` SRAMs that hold the committed bottom row of the previous
block line, in two speed grades clocked at 1.0 GHz and 1.2 GHz (Speed
grades), and in a compact outline at 1.0 GHz (Compact derivative), which the wide-word derivative
keeps with two ``fakeram7_256x256`` in place of the four SRAMs (Wide-word derivative). Ports, bit order and the
outcome of every meeting of requests are given in the interface specification (Dunoon-MPP
interface). This document gives the function, the schedule, the memory, the
floorplan and the clocking.

Function
--------

Color conversion
~~~~~~~~~~~~~~~~

The forward YCoCg-R conversion of a pixel (R, G, B) is

.. code-block:: text

   Co = R - B
   t  = B + (Co >> 1)
   Cg = G - t
   Y  = t + (Cg >> 1)

where ``>>`` is an arithmetic shift (floor). Co and Cg are held with an
offset of 1024 as unsigned 11-bit values. R, G, B and Y range over 0 to 1023
with midpoint 512, and Co and Cg over 0 to 2047 with midpoint 1024.

The inverse conversion, with Co' = Co - 1024 and Cg' = Cg - 1024, is

.. code-block:: text

   t = Y - (Cg' >> 1)
   G = Cg' + t
   B = t - (Co' >> 1)
   R = B + Co'

computed without bounds and then clamped to 0 to 1023 in each of R, G and B.

Prediction
~~~~~~~~~~

The predictor of each RGB component is the rounded mean of the eight
committed samples above the block, ``(sum + 4) >> 3``. The YCoCg predictor
is the forward conversion of that mean pixel. On the first block line of a
slice every predictor is its range midpoint: 512 for R, G, B and Y, and 1024
for Co and Cg. The fallback path uses the RGB predictor.

Quantization and reconstruction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a sample ``x``, its predictor ``p`` and step size ``s``, the residual
``r = x - p`` is quantized by an arithmetic shift rounded half away from
zero:

.. code-block:: text

   q = r                                       for s = 0
   q = sign(r) * ((|r| + 2^(s-1)) >> s)        for s = 1 to 15

The reconstruction is ``p + q * 2^s``, clamped to the component's range. In
the YCoCg path it is then converted back to RGB. Residuals lie within
-2047 to 2047 and are given as 12-bit two's complement.

The RGB and YCoCg paths use the block's step size from rate control. The
fallback path uses the fallback step size of the configuration.

Distortion and rate
~~~~~~~~~~~~~~~~~~~

Distortion is the sum of absolute differences (SAD) between the source and
the reconstruction in RGB over the block's 48 samples. It is at most
48 x 1023 = 49,104 and is held in 16 bits.

The width of a residual is 0 for ``q = 0``, else the least ``w`` for which
``-2^(w-1) <= q <= 2^(w-1) - 1``. A midpoint path codes each component with
a 4-bit size prefix and 16 samples at the largest width among that
component's residuals, so its rate is

.. code-block:: text

   rate = sum over c of (4 + 16 * max width of component c)

which ranges from 12 to 572. R, G, B and Y residuals need at most 11 bits
and Co and Cg residuals at most 12, so the largest rate is
12 + 16 x (11 + 12 + 12) = 572 in the YCoCg path and 12 + 16 x 33 = 540 in
the RGB path. The max width of a component is thus the least
``n`` for which all 16 of its residuals fit ``n``-bit two's complement, and 0
when all are zero. An all-zero component costs its size prefix alone, so a
block that matches its predictor costs 12 bits. The rate is the number of
bits that the downstream coder spends on the path.

The fallback path codes every sample at one width, with no size prefix, so
its rate is fixed by the fallback step:

.. list-table:: Fallback rate
   :header-rows: 1

   * - Fallback step
     - 0, 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11 to 15
   * - Bits per sample
     - 11
     - 10
     - 9
     - 8
     - 7
     - 6
     - 5
     - 4
     - 3
     - 2
     - 0

The bits per sample are 11 at step 0, ``12 - s`` at steps 1 to 10 and 0
from step 11. That is the width of the largest quantized magnitude,
``(1023 + 2^(s-1)) >> s`` (1023 at step 0), which the positive residual
needs, and the negative one fits too. At step 4, for example, a predictor of
0 and a sample of 1023 give ``q = 64``, which needs 8 bits. The rate is 48
times the bits per sample, at most 528.

Cost and yield
~~~~~~~~~~~~~~

Lambda is the 12-bit value of the configured table indexed by the step size
that the path used. A path's cost is ``min(SAD + lambda * rate, 2^20 - 1)``.
The product reaches 4095 x 572 = 2,342,340, so saturation is reachable.

A midpoint path yields when its rate plus the 2-bit mode header exceeds the
bit limit of the block's configuration, and both midpoint paths yield when
the block is forced. The downstream coder sends the mode header ahead of
every midpoint-coded block, and the rate buffer counts it. A yielding path
reports its yield flag and a cost of ``2^20 - 1``. Every shipped level
carries this rule. The frozen release 1.3 sources in ``rtl/``, from which
the shipped levels are made by a patch, compare the rate alone.

The cost leaves the header out, because every mode carries the same header
and the mode decision adds it to all costs alike. A midpoint rate is always
``12 + 16k``, so the header changes the outcome only where the bit limit
equals the rate or the rate plus one.

Configuration
~~~~~~~~~~~~~

A configuration packet carries the slice width, sixteen lambdas, the
fallback step and the bit limit. A block copies its lambdas, bit limit and
fallback step when it starts, and it is coded only while a legal
configuration is in force. Reset clears the configuration-valid flag and a
legal packet sets it. A packet that is not taken, because its slice width is
illegal or its framing breaks, changes no field and clears the flag. Blocks
that start while the flag is clear are dropped, so a frame whose packet is
lost gives no results rather than results at the previous frame's settings.

Schedule
--------

A group is ``LANES`` consecutive samples of a block, and each path has
``LANES`` lanes. A block is 48 samples, so it takes ``48 / LANES`` groups,
and blocks start at least that many cycles apart. With six lanes that is one
block every 8 cycles, or 2.0 Gpixel/s against the 1.3 Gpixel/s that one eye's
link needs.

Cycle c0 is the cycle in which a block's first beat is at the west port.
Group g runs through the lane stages L1 to L7 in cycles g+1 to g+7.

.. list-table:: Schedule at six lanes
   :header-rows: 1

   * - Cycle
     - Event
   * - c0 to c3
     - beats 0 to 3 at the west port, each captured in the input register
   * - c1
     - rate-control word at the east port, registered at the end of c1;
       prefetch read of the next block column's row
   * - g+1, g+2
     - L1 and L2: group selection and forward conversion; the lanes' L3
       predictor copies are loaded at the end of c2
   * - g+3
     - L3: residual and magnitude
   * - g+4
     - L4: quantization, three cycles after the rate-control word
   * - g+5
     - L5: dequantization, predictor added, clamp
   * - g+6, g+7
     - L6 and L7: inverse conversion and RGB clamp; L7 drives ``md_``
   * - c8 + g
     - group g at ``md_``; group 7 at c15 from pixels that arrived in c3,
       a sample latency of 12
   * - c15 to c17
     - SAD of group 7, accumulation, cost and saturation; the rates are
       complete in c13 and lambda x rate by the end of c16
   * - c18
     - ``md_cost_valid`` and the three costs, a latency of 18 against the
       bound of 23

Group g takes its samples from beat ``g div 2``, which is in the input
register from cycle ``g div 2 + 1``. The next block's beat b replaces beat b
of the input buffer at the end of its cycle b, after the current block's
groups have read it. The SAD needs the source samples until c8 + g, so each
group's source samples travel with it from L1 to L7 on one shared delay line,
which the force never gates.

Blocks overlap in the pipeline: block n-1's group 7 is in L5 when block n is
in its c4. Every value that a block uses therefore travels with it. The
step size and force are registered at the east edge at the end of c1 and
copied once for each midpoint path at the end of c2. Each lane loads its L4
copy at the end of c3, and the copy that stage Lk uses is loaded at the end
of c(k-1) from the copy of the stage before. The predictor leaves a central
register beside the predictor unit, is loaded into each lane's L3 copy at the
end of c2, and is shifted into the L5 copy at the end of c4. The cost unit
takes its own copy of the step, force, lambdas, bit limit and fallback step
for each block.

The design is built with eight lanes. A group is then no longer whole
pixels, and the lane that carries a component changes from group to group.
The forward conversion works on the up to four pixels that a group touches,
and each lane takes its sample from those with the component's predictor
and range. The reconstructed YCoCg samples are regrouped into whole pixels
in a stage R between L5 and L6, which holds a group with the last two
samples of the group before it and takes the first two samples of the next
group from the lanes' L5 registers. All three paths take that stage, so that
``md_`` stays aligned.

.. list-table:: Schedule at eight lanes, as built
   :header-rows: 1

   * - Cycle
     - Event
   * - c0 to c3
     - beats 0 to 3 at the west port, each captured in the input register
   * - c1
     - rate-control word at the east port, registered at the end of c1;
       prefetch read of the next block column's row
   * - g+1, g+2
     - L1 and L2: the group's window of up to four pixels, forward
       conversion and lane selection
   * - g+3 to g+5
     - L3 to L5: residual, quantization, dequantization and clamp
   * - g+6
     - R: regroup into whole pixels
   * - g+7, g+8
     - L6 and L7: inverse conversion and RGB clamp; L7 drives ``md_``
   * - c9 + g
     - group g at ``md_``; group 5 at c14 from pixels that arrived in c3,
       a sample latency of 11
   * - c14 to c16
     - SAD of group 5, accumulation, cost and saturation; lambda x rate is
       ready at the end of c14
   * - c17
     - ``md_cost_valid`` and the three costs, a latency of 17

Blocks start 6 cycles apart, one block every 6 cycles, or 2.7 Gpixel/s.

Timing budgets
~~~~~~~~~~~~~~

The clock is 1,000 ps at the slow corner (SS, 0.63 V, 100 C), with 30 ps of
setup uncertainty, 10 ps of hold uncertainty and derates of 5% on cells and
nets, early and late. The SRAM has a typical view only and takes 10%. A
flop-to-flop stage then keeps about 790 ps for logic and wire after the
uncertainty, the scan flop's clock-to-output and setup, and the derate.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - ``src_`` inputs to the input register
     - 400 ps outside, 570 ps inside after uncertainty
   * - ``row_`` inputs to the row-return registers
     - 500 ps outside, 470 ps inside
   * - ``rc_`` inputs to the rate-control registers
     - 550 ps outside, 420 ps inside
   * - ``md_`` registers to the outputs
     - 450 ps outside, 520 ps inside
   * - SRAM read: access, pair select, wire to the predictor's register
     - 218 ps access, 240 ps derated, about 420 ps in all

The port budgets count from the mean clock arrival at the registers, so the
port registers stand next to their pins and their clock arrival must lie
within 30 ps of the mean.

Broadcast registers
~~~~~~~~~~~~~~~~~~~

The step size, force and predictor registers feed eighteen lanes spread over
the block. Each such register and each of its copies drives at most 32 leaf
loads after placement, counted through buffers and inverters. The RTL copies
are kept through synthesis, and a step after placement clones any register
that still has more than 32 loads, at the centroid of its loads.

The set of these registers is named by stem, so that a copy added later
joins it: every register whose name holds ``step`` (rate control's step,
the fallback step, and each path, lane, upper-half and cost-unit copy of
them), ``force`` (the force word and each of its copies), ``pred_`` (the
central predictor registers and the lanes' copies), and ``valid_east``, the
rate-control valid that forces a block without its word. In every level
these are 2,032 registers. The clone step and the broadcast report
(``scripts/broadcast_report.tcl``) read the same set.

Row memory
----------

The row memory holds the committed bottom row of the previous block line in
four ``fakeram_256x128`` SRAMs behind the wrapper ``mpp_row_memory``. A word
holds four pixels in bits 119 to 0, and bits 127 to 120 are written as 0.

.. list-table:: Memory map
   :header-rows: 1

   * - Item
     - Value
   * - word of pixel column x
     - ``w = x >> 2``
   * - bank
     - ``w mod 4``
   * - address
     - ``w >> 2``
   * - words of block column b
     - ``2b`` and ``2b + 1``: banks 0 and 1 for an even b, 2 and 3 for an
       odd b, at address ``b >> 1``

A slice of 4096 pixels is 1024 words, which fills the four banks. The
predictor reads both words of a block column in one cycle. At c1 of every
block that starts, it reads the column of the block that follows (the next
column, or column 0 after the last column of a line), and the mean and its
YCoCg conversion wait in the central predictor register until that block's
c2. The read cycle carries the SRAM's 218 ps access, the bank-pair select and
the wire to the predictor's input register. If placed timing needs a second
cycle, it is a register stage at the SRAM outputs, because the SRAM holds its
read data for one cycle only.

Each bank has its own clock gate, an instance of ``mpp_clock_gate``, whose
enable is the bank's chip enable: a read of its pair or a write to it. The
bank's clock pin then has a rising edge only in the cycles that access it,
and in scan shift, where ``scan_en`` opens every gate. The SRAM's Liberty
charges its clock energy on every edge of the clock pin, whatever its chip
enable, and at eight lanes a bank is accessed in about one cycle of six:
a block reads one bank pair and writes two words in six cycles. The SRAM
keeps its read data until its next clock edge, and the predictor takes it in
the cycle after the read.

The row return writes one word for every two beats. A read never waits, and
a write to a bank that is being read waits one cycle in a one-word buffer.
The write column counter restarts at ``row_slice_start``, independently of
the read side. The read side keeps a column counter and a first-line flag,
which restart at ``src_slice_start``, step at every block's first beat
(dropped blocks too, except those dropped while no configuration is in
force), and wrap
at the slice width.

The kit's behavioural model of the SRAM ORs each write into the old word and
drives X on idle cycles. The project's own model of ``fakeram_256x128``
overwrites, and changes its read data to a scrambled value on every clock
edge without a read, so that read data used a cycle late shows in
simulation. With the bank clocks gated, such an edge comes only with a write
to the bank, so read data used late shows only where the bank is written in
between. It serves every RTL and netlist simulation.

Wide-word row memory
~~~~~~~~~~~~~~~~~~~~

The wide-word derivative holds the same row in two ``fakeram7_256x256``
SRAMs (33.25 x 84.0 um, 256 bits, with the ports, pin edge and 218 ps access
of ``fakeram_256x128``) behind a wrapper with the same name and ports,
``mpp_row_memory`` in ``rtl_wide/``, so the top and the predictor are
unchanged. A word holds one block column's eight pixels, the four row-return
beats in order with beat 0 in bits 59 to 0, and bits 255 to 240 are written
as 0. The capacity stays 512 block columns, 4,096 pixels.

.. list-table:: Memory map of the wide-word derivative
   :header-rows: 1

   * - Item
     - Value
   * - word of block column b
     - one word, pixel column x in bits ``30 * (x mod 8) + 29`` to
       ``30 * (x mod 8)``
   * - bank
     - ``b mod 2``
   * - address
     - ``b >> 1``

The predictor reads one word in c1, from the bank of the column's parity, and
a bank select registered with the read picks that bank's read data in the
cycle after, where the four-bank memory picks a pair.

The SRAM has no write mask, so a block column is written once and whole. The
first three beats of the row return wait in three 60-bit registers, each
behind a clock gate of its own that opens only in the cycle that takes its
beat. The fourth beat goes from the row-return register straight into the
word, which is written in the cycle after the fourth beat is taken, two
cycles after the beat is at the pins.

A read and a pending write on one bank in one cycle are resolved as in the
four-bank memory: the read goes ahead and the write waits one cycle. Only
the fourth beat, the bank and the address are buffered (69 bits, against
130 in the four-bank memory), because the held beats are replaced only when
the next block column's first beat is taken, at the end of the buffered
write's cycle at the earliest. Writes come at least four cycles apart and
reads at least six, so a buffered write never meets the next write and is
never blocked twice. In the locked ``bank`` case block i's write lands in the
cycle in which block i+3 reads column i+4, which lies in the same bank.

Each bank has its own clock gate, enabled by the bank's chip enable, a read
of the bank or a write to it, as in the four-bank memory.

.. list-table:: SRAM accesses per block at eight lanes, one block column of
   row return per block
   :header-rows: 1

   * - Figure
     - Four banks (release 1.5)
     - Two wide banks
   * - reads
     - 2 words of 128 bits
     - 1 word of 256 bits
   * - writes
     - 2 words, one for every two beats
     - 1 word
   * - clocked bank cycles
     - 4
     - 2
   * - cycles in which a bank is accessed
     - about 1 in 6
     - about 1 in 6
   * - SRAM clock energy (Liberty, 1.345 pJ an edge)
     - 10.8 pJ, 1.79 mW at a block every 6 ns
     - 5.4 pJ, 0.90 mW
   * - SRAM leakage (Liberty, 128.9 uW a macro)
     - 0.52 mW
     - 0.26 mW
   * - registers that hold row-return data
     - 60 (first half word) and 130 (buffer)
     - 180 (held beats) and 69 (buffer)

The SRAM figures come from the macros' typical-only Liberty views and are
estimates.

A row block whose framing breaks before its fourth beat writes nothing,
where the four-bank memory keeps the word of its first two beats. No read
can tell the two apart within the row-return rules of the interface
specification. The model then treats the write column as unknown. If the
next row block does not open a slice, its first write makes the whole row
unknown, before the next block line reads the broken column. If it opens a
slice, the new slice's first line overwrites the column before its second
line reads it, and a column beyond the new slice width is never read.

The project's model of ``fakeram7_256x256`` behaves as that of
``fakeram_256x128`` and serves every simulation of the derivative.

Floorplan
---------

The outline is W wide and 1.6 W high. It is sized so that the standard
cells at the start of placement (scan flops, taps and end cells included)
and the SRAMs fill 54% of the core, and the core edge lies 1.08 um inside
the die on each side. The floorplan generator derives it from the
synthesized netlist, so the figures below belong to the netlist of the RTL
freeze.

.. list-table:: Outline at eight lanes
   :header-rows: 1

   * - Item
     - Value
   * - standard cells at the start, plain flops counted as scan flops
     - 4,720 um2 (1,767 logic, 2,858 scan flops, 95 taps)
   * - SRAMs, 4 x 16.72 x 84 um
     - 5,618 um2
   * - core
     - 109.026 x 175.500 um, 19,134 um2
   * - die
     - 111.186 x 177.660 um, aspect 1.598
   * - utilization at the start of placement
     - 54.0%

The four SRAMs stand side by side along the north edge in two facing pairs.
Bank 0 (mirrored, MY) and bank 2 (R0) face channel A, and banks 1 (MY) and
3 (R0) face channel B, so that every SRAM pin, read data included, opens
into a channel that leads south to the predictor. The predictor takes the
first word of a block column from bank 0 or 2 and the second from bank 1 or
3, by the column's parity, so each select draws both its inputs from one
channel. Each SRAM has 267 signal
pins on one edge at a 0.288 um pitch, so a channel carries 534 pins. The
vertical routing layers M3, M5 and M7 give 64.2 tracks per um, or 48.2 after
the router's 25% adjustment, so a channel needs at least 11.08 um and is
11.34 um wide. The SRAMs keep a hard halo of 1.08 um at their sides and 2.16
um to the south, and the channels are soft blockages that repair buffers may
use. The row-return corridor east of the SRAM row is 16.1 um wide.

The logic region below the SRAM row holds the input buffer at the west
edge, the three paths, and the cost unit and the ``md_`` registers at the
east edge. The ``src_`` pins are on the west edge. On the east edge the
``row_`` pins sit beside the corridor, the ``md_`` pins of the YCoCg, RGB
and fallback paths from north to south, and the ``rc_`` pins at the middle of
the logic region. All pins are on M4 and M6.

The placement follows this plan. In the layout of run 12 the cells of the
YCoCg, RGB and fallback paths centre at y = 81, 41 and 14 um, one in each
third of the logic region (59.4 to 88.6, 30.2 to 59.4 and 1.1 to 30.2 um).
The source port (centred at x = 13 um) stands beside the ``src_`` pins,
with the input buffer east of it (x = 31 um). The cost unit (x = 87 um)
spans the east ends of all three thirds, because it takes every path and
drives the cost pins of each. The predictor lies along the top of the logic
region from x = 21 to 70 um, below both channels.

The lower half of the corridor holds part of the YCoCg path's residual
delay line and of the cost unit's rate logic (434 and 42 named registers
and gates in run 12). The ``md_ycocg_residual`` pins lie at the top of the
YCoCg third, and the corridor is the free area next to them. The row-return
logic keeps the upper half of the corridor beside the ``row_`` pins. The
port budgets on both sides are met in the sign-off of run 12.

Compact outline
~~~~~~~~~~~~~~~

The compact derivative (Compact derivative) keeps the SRAM row, its halos of
1.08 um at the sides and 2.16 um to the south, its bank order and the pin
edges, in a smaller core.

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - Release outline
     - Compact outline
   * - core
     - 2,019 sites, 109.026 x 175.500 um
     - 1,775 sites, 95.850 x 154.440 um
   * - die
     - 111.186 x 177.660 um, 19,753 um2
     - 98.010 x 156.600 um, 15,348 um2
   * - pin channel between facing SRAMs
     - 11.34 um
     - 7.992 um
   * - corridor east of the SRAM row
     - 16.146 um
     - 9.666 um
   * - logic region below the SRAM row
     - 87.48 um high
     - 68.04 um high
   * - utilization at the start of placement
     - 53.94%
     - 69.7%

The core is the largest on the site and row grid inside the slot. One more
site makes the die 98.064 um wide and, at the aspect of 1.6 with an even
number of rows, 157.14 um high, above the slot. The SRAMs stand at 71.28 um,
the highest point of the 2.16 um grid that leaves them inside the core, and
their keepout starts 69.12 um above the die's south edge, so the logic
region is 68.04 um high and the band beside the SRAM row 86.40 um.

The release arrangement does not fit this core. Its row with two channels of
11.34 um ends 92.88 um from the core's west edge, and a corridor of at least
5.4 um for the row-return logic would need a core 98.28 um wide. The release
channels are sized by pins, 534 of them (two SRAMs of 267), as if each needed
a vertical track. A channel needs a vertical track only for each distinct net
that leaves it. Facing SRAMs share nets, because the pending write word goes
to all four banks and each pair of banks shares its address, and the write
data pins of facing banks stand at the same height, so such a net crosses the
channel on M4 from pin to pin and leaves it once. The 8 unused read bits and
the 8 constant write bits of each SRAM leave no net.

.. list-table:: Nets that leave a compact channel
   :header-rows: 1

   * - Pins
     - Nets
   * - read data, 120 bits of each SRAM
     - 240
   * - write data, shared by both SRAMs
     - 120
   * - address, 8 bits of each SRAM
     - 16
   * - write enable, chip enable and gated clock of each SRAM
     - 6
   * - total
     - 382

At 48.2 usable tracks per um (Floorplan) 382 nets need 7.93 um, and the
channel is 7.992 um, the next step of 0.108 um that keeps both halos and the
soft blockage between them on the site grid. The floorplan generator counts
these nets from the synthesized netlist. The corridor then takes the rest of
the width, 9.666 um. It holds the row-return logic beside the ``row_`` pins,
and below it part of the cost unit and of the YCoCg path. The write data
crosses the SRAMs on M6 from the corridor to both channels, because the
SRAMs block M1 to M4 only.

The compact outline's signal pins are those of release 1.0, moved onto the
new edges by a rule that a script applies to release 1.0's pin list. Each
pin keeps its edge,
its layer and its shape. A pin that release 1.0 puts beside the logic region
(its centre below the bottom of the SRAM row's keepout) stays beside the logic
region, and the rest stay beside the SRAM row. Within its band a pin's centre
is scaled linearly from release 1.0's band to the new one and put on the
nearest track of its layer, and pins of one layer and edge keep their order
and at least two tracks between centres, as in release 1.0. The largest move
from the scaled place is 1.16 um.

.. list-table:: Pins of the compact outline
   :header-rows: 1

   * - Edge and band
     - Pins
   * - west, beside the logic region (``src_``)
     - 124
   * - east, beside the logic region
     - 618
   * - east, beside the SRAM row (``row_``, ``clk``, ``rst_n``, one ``scan_in`` and one ``scan_out``)
     - 67

Wide-word arrangement
~~~~~~~~~~~~~~~~~~~~~

The wide-word derivative (Wide-word derivative) keeps the compact outline,
its pins, the height of the SRAM row, the halos and the 2.16 um grid, and
puts its two ``fakeram7_256x256`` side by side around one pin channel: bank
0 (MY) at the core's west edge and bank 1 (R0) east of the channel, both
with their pins in it. The bank select then draws both its inputs from that
channel, as each pair select of the four-bank row does from its own.

.. list-table:: SRAM row of the compact outline
   :header-rows: 1

   * - Item
     - Compact derivative
     - Wide-word derivative
   * - SRAMs
     - 4 x 16.72 x 84 um, 5,618 um2
     - 2 x 33.25 x 84 um, 5,586 um2
   * - signal pins of each SRAM
     - 267 at a 0.288 um pitch
     - 523 at a 0.144 um pitch
   * - pin channels
     - 2 of 7.992 um, 382 nets each
     - 1 of 15.444 um, 742 nets
   * - SRAM row with its halos, from the core's west edge
     - 86.184 um
     - 83.052 um
   * - corridor east of the SRAM row
     - 9.666 um
     - 12.798 um
   * - utilization at the start of placement
     - 69.7%
     - 69.5%

The channel is sized by the same rule as a compact channel. The write data
and the address of both banks are shared, so each such net crosses the
channel on M4 from pin to pin and leaves it once. The 16 unused read bits
and the 16 constant write bits of each SRAM leave no net.

.. list-table:: Nets that leave the wide-word channel
   :header-rows: 1

   * - Pins
     - Nets
   * - read data, 240 bits of each SRAM
     - 480
   * - write data, shared by both SRAMs
     - 240
   * - address, 8 bits of each SRAM
     - 16
   * - write enable, chip enable and gated clock of each SRAM
     - 6
   * - total
     - 742

At 48.2 usable tracks per um, 742 nets need 15.40 um, and the channel is
15.444 um, the next step of 0.108 um. The floorplan generator counts the
nets from the synthesized netlist, and takes the arrangement from the
level's SRAM master. The row ends 3.13 um further west than the compact
row, so the corridor is 12.798 um wide. It holds the row-return logic beside
the ``row_`` pins and, below it, part of the YCoCg path. The write data
crosses bank 1 on M6 from the corridor to the channel.

Power grid
----------

Rails on M1 and M2 follow the rows. Straps run on M5 (0.12 um at 5.4 um),
M6 (0.288 um at 5.4 um) and M7 (0.544 um at 10.8 um), and the mesh on M8
(1.6 um at 10.8 um) and M9 (1.6 um at 21.6 um) carries the block's supply
pins on M9. Over the SRAMs, M5 straps at 4.32 um cross their M4 supply pins
and join the M6 straps. The vias between M6 and M7 and between M8 and M9
are set to cut pitches of 0.078 um and 0.114 um, because the default arrays
break the cut spacing there.

The drop budget is 3% of the supply per rail, 21 mV at the typical 0.7 V.
Taking 50 mW for the block (four SRAMs at 1.5 mW and 44 mW of logic, about
7.4 uA per um2), the drop of each part of the grid adds up to about 5.8 mV
(0.8%), with the largest parts in the M2 to M5 via stack (1.0 mV), the M8
straps (1.0 mV), the M7 straps (0.9 mV) and the M5 to M6 vias (0.8 mV).
These are estimates with uniform power, and the sign-off's analysis with
the workload's power decides.

Spare cells
-----------

After the base layers are taped out only metal changes are cheap, so the
block carries spare cells for metal-only ECOs from release 1.3 on. They are
inserted after the first global placement, so that placement, the clock tree
and repair all work around them, and every later build carries them.

Each group holds eleven spare cells and a tie cell of its own, in LVT, the
flavour of the flops and of most of the logic. SLVT would leak about ten times
more in a cell that never switches, and a metal-only change cannot swap a
flavour later.

.. list-table:: Contents of a spare group
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Reason
   * - inverter
     - ``INVx2``
     - 2
     - polarity fixes, and a second stage of any gate
   * - buffer
     - ``BUFx2``
     - 1
     - a delay or a split load
   * - NAND2, NOR2
     - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - any two-input function with the inverters
   * - AND-OR, OR-AND
     - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - a mux or an enable, and AOI21 or OAI21 with two inputs joined
   * - XOR2
     - ``XOR2x1``
     - 1
     - arithmetic and parity
   * - scan flop
     - ``SDFHx1``
     - 1
     - a register added or moved
   * - tie cell
     - ``TIELOx1``
     - 1
     - the group's tie-off

Drives are the smallest that synthesis may use for each kind, because a spare
drives one or two loads close by, and a larger one costs leakage and area in
every group. The inverters are x2, since an inverter is the cell most often
put on a long or weak net.

Groups stand on a grid over the standard-cell area outside the SRAM block:
6 by 5 over the logic region (18.2 by 17.5 um) and 1 by 5 in the corridor
(17.6 um), 35 groups and 420 cells, about 1.4% of the placed cells. A point
of the logic region is then at most 12.6 um from a group's centre, and every
logic cell must lie within 15 um of a spare of each kind. Each group is two
abutting runs of about 2.6 um on two neighbouring rows at its grid point. The
grid keeps out of the SRAM pin channels, and its outer groups stand about
7 um or more inside the core edge, clear of the pin fan-out. The few cells in the
channels (repair and hold buffers on SRAM pins) are farther from a group and
are counted apart. The grid is not made denser where change is likeliest (the
cost unit and the control), because the placer decides where a unit lies after
the grid is fixed, and the uniform grid already gives every unit each kind
within the bound.

Every spare input is tied to the group's tie cell, so every output is
constant: the inverters, NAND2, NOR2, AOI22 and OAI22 give 1, the buffer and
XOR2 give 0, and the flop's clock never rises. Outputs are left open. Spare
flops take no clock from the tree and stay outside the scan chains, which
keep their lengths of 980. Spare cells are placed as fixed and marked
dont_touch with their tie nets, so that buffer removal, repair and resizing
leave them. The steps that pick cells by kind (the scan stitching and the
clean-up of unloaded buffers after the tree) skip them by name, and the
placed-design check leaves the tied clock pins of spare flops out by name, as
the floorplan check leaves the spare flops out of the chains.

Names give the group and kind: ``spare_g07_nand2_1`` is the first NAND2 of
group 7, ``spare_g07_tie`` its tie cell and ``spare_g07_tie_net`` the tie net.
Groups are numbered from south to north and west to east.

Power
-----

From release 1.1 the block draws at most 29.5 mW on the testbench's
sustained workload (``workload``) at the typical corner, 20% below the 37.1
mW of release 1.0. The figure is the sign-off's power analysis of the final
netlist with its parasitics and the run's activity, and it counts each
SRAM at its Liberty view plus the 1.5 mW that the limits state for the IR
analysis. The power is saved by clock gates, on each SRAM bank and on the
register groups that load in only some cycles, and by stitching
the scan chains so that few hops need hold buffers. It must not cost setup
slack below 20 ps at SS or the post-route hold margin of 10 ps.

Speed grades
------------

The 1.0 GHz grade and the 1.2 GHz grade are built from the same RTL, in the
same outline and with the same signal pins, and differ only in their layout
inside. Both keep the schedule, latencies and block rate of this document, and
both grades take the same delays outside the macro at every port, so each
port path has 167 ps less inside the 1.2 GHz grade.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz grade
     - 1.2 GHz grade
   * - period in function
     - 1000 ps
     - 833 ps
   * - power on the sustained workload at TT
     - at most 29.5 mW
     - at most 33.0 mW
   * - setup slack at SS in sign-off
     - at least 20 ps
     - at least 0
   * - hold margin after routing, in the flow
     - 10 ps
     - 10 ps

The 1.2 GHz grade's power goal is the 1.0 GHz grade's 27.3 mW scaled to 1.2
GHz, about 31.4 mW with the 6.0 mW stated for the SRAMs left unscaled, plus
5% for faster cells. The functional constraints take the period from
``CLOCK_PERIOD_PS``, in ps, which each grade's configuration and sign-off mode
set.

Compact derivative
------------------

The compact derivative, ``dunoon_mpp`` in the outline ``compact``, carries
release 1.4's function into a slot of 98.10 x 156.96 um (15,398 um2) with the
same shape and pin edges as the 1.0 GHz grade. It runs at 1.0 GHz only and
meets every target of the 1.0 GHz grade. It is laid out from release 1.4's
RTL (the copy that the mode header patch makes), so the three registers of
the limit's bit 1 come from synthesis. Every layer is new and there is no
metal-only step.

Its outline, channels, corridor and pins are derived in Floorplan (Compact
outline).

The spare groups keep their kinds, contents and rules (Spare cells) on a grid
of 15 um. At the shipped 18 um the smaller regions would hold 25 groups, under
1% of the placed cells. At 15 um the logic region holds 6 by 5 groups and the
corridor 1 by 6, 36 groups and 432 cells, 1.43% of the placed cells, with
every logic cell outside the channels within 11.14 um of a spare of each kind
(run 42). The spare check holds the plan to 1 to 2% of the placed cells.

Hold is repaired as in the 1.0 GHz grade, which pads endpoints that already
meet the margin. Repairing only the endpoints below the margin read 10.0 ps
at FF in the flow and saved 1,359 cells and 110 um2, but sign-off read 6.3
ps, with 87 endpoints under 10 ps (run 40). The worst are write data pins of
the SRAMs, whose nets cross the SRAM row and which the router's extraction
reads with more wire delay than sign-off. A post-route margin of 14 ps in that
mode took 2,397 cells and more area than the padding (run 41). The
post-route hold repair can stop with a few endpoints just under its margin,
9.8 ps on one scan input in run 39, so each such endpoint gets a buffer
before its pin (``ECO_HOLD_MEND``), which gives 11.3 ps in the flow and 11.1
ps in sign-off (run 42).

Wide-word derivative
--------------------

The wide-word derivative is the compact derivative with its row memory in
two ``fakeram7_256x256`` in place of four ``fakeram_256x128``. It drops into
the same slot with the same die, pins, function, latencies and block rate,
and meets every target of the 1.0 GHz grade. Its RTL is release 1.4's, the
copy that the mode header patch makes, with the wide row memory of
``rtl_wide/`` in place of the four-bank one (Row memory, Wide-word row
memory). The SRAM row and its channel are derived in Floorplan (Wide-word
arrangement). Every setting that names the SRAM (the derate in the
constraints, the floorplan generator, the SRAM grid, the checks and the
trial top) takes the master from the level's ``SRAM_MASTER``, which the
derivative's configuration sets.

Its spare plan keeps the kinds, contents and rules of the compact plan on a
grid of 15 um over its own regions. The logic region holds 6 by 5 groups and
the wider corridor still 1 by 6, 36 groups and 432 cells, 1.40% of the placed
cells, with every logic cell outside the channel within 11.18 um of a spare
of each kind (run 45).

Hold is repaired as in the compact derivative, with the padding and the
post-route mend. Repairing only the endpoints below the margin saved 1,394
cells and 115 um2, but read 9.6 ps at FF in the flow and 8.2 ps in sign-off,
under the post-route margin of 10 ps (run 46), where the padding gives 11.5
and 11.2 ps (run 45).

.. list-table:: The derivative against release 1.5, from the sign-off of
   each final layout (runs 42 and 45)
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Wide-word derivative
   * - setup slack at SS, function
     - +88.0 ps
     - +65.7 ps
   * - setup slack of the SRAM read paths, at SS in the flow
     - +593.8 ps
     - +584.3 ps
   * - setup slack of the SRAM address, data and enables, at SS in the flow
     - +302.8 ps
     - +192.0 ps
   * - hold slack at FF
     - +11.1 ps
     - +11.2 ps
   * - placed cells, standard-cell area
     - 30,613, 5,125 um2
     - 31,237, 5,200 um2
   * - utilization, start and routed
     - 69.74% and 73.13%
     - 69.52% and 73.29%
   * - SLVT share of the logic cells
     - 2.94%
     - 1.05%
   * - clock latency, skew and slew at SS
     - 233, 15.0 and 24.2 ps
     - 196, 19.6 and 24.6 ps
   * - power on the sustained workload at TT
     - 27.37 mW
     - 26.47 mW
   * - SRAMs' Liberty power in that figure
     - 2.30 mW
     - 1.17 mW
   * - SRAM write data bit changes per block, RTL
     - 76.8 on 120 nets
     - 107.7 on 240 nets
   * - IR drop, worst rail
     - 0.82%
     - 0.82%

The power, the SRAMs' share and the IR drop rest on the SRAMs' typical-only
views and are estimates. The SRAMs' Liberty power halves with the clocked
bank cycles and the leakage of two macros in place of four. The write data
changes more often, because its top 60 bits follow the row-return register
on every beat and the held beats change once a block column each, where
the four-bank memory's 120 bits change on every beat and every second beat.
The worst setup paths of the derivative are a broadcast from the sequencer
into a YCoCg lane and the cost unit's rate product, whose registers the
tree clocks 36 to 43 ps apart against the path. The SRAM paths keep more
than 190 ps.

Memory test derivative
----------------------

The memory test derivative, ``dunoon_mpp_wide_mbist``, is the wide-word
derivative with a built-in memory test of its two SRAMs and their test
isolation for the scan test. It fills the same slot with the same die, SRAMs,
function, latencies and block rate, and five pins are added on the east edge.
With ``test_mode`` and ``mbist_start`` at 0 its function is the wide-word
derivative's. Its RTL is the wide-word derivative's sources, assembled in a
folder of their own, with the controller ``mpp_mbist`` (``rtl_mbist/``) and a
patch that adds the pins to the top and the test logic to the row memory.

.. list-table:: Test pins
   :header-rows: 1

   * - Pin
     - Direction
     - Function
   * - ``test_mode``
     - input
     - 1 through the whole scan test, shift and capture; 0 in function and
       in the memory test
   * - ``mbist_start``
     - input
     - the memory test runs while it is 1
   * - ``mbist_done``
     - output
     - 1 from the end of the test until ``mbist_start`` falls
   * - ``mbist_fail[n]``
     - output
     - a read of SRAM n has failed since the test started

Memory test
~~~~~~~~~~~

The controller sits in the row memory and tests both SRAMs at once, at the
functional clock, with one operation a cycle on the same address and data in
each. It runs March C- over all 256 words:

.. code-block:: text

   any (w D); up (r D, w ~D); up (r ~D, w D);
   down (r D, w ~D); down (r ~D, w D); any (r D)

``up`` is address 0 to 255 and ``down`` 255 to 0. The march runs twice, first
with the solid background (D all 0) and then with the checkerboard (D has the
even bits set in even words, and is inverted in odd words). Every one of the
256 bits is written and read, the 16 that the function writes as 0 among
them. They are part of the same macro, and a defect in one of them can
reach a neighbouring bit line or the word's sense amplifiers. Each read is
compared in the next cycle with the word that it must return, and a
difference in SRAM n sets ``mbist_fail[n]``.

.. list-table:: Memory test sequence
   :header-rows: 1

   * - Figure
     - Value
   * - operations, each background
     - 2,560 (10 for each word)
   * - operations in all
     - 5,120
   * - cycles from the edge that starts the test to ``mbist_done``
     - 5,121
   * - test time at 1.0 GHz
     - 5.121 us

The test detects in every word and bit: a cell stuck at 0 or 1, a cell that
cannot rise or fall (transition faults), the address decoder faults (an
address that reaches no word, a word that no address reaches, an address
that reaches two words and two addresses that reach one word), and
inversion, idempotent and state coupling faults between cells of different
words. The two backgrounds put adjacent bits of a word at every pair of
values, so state coupling and bridges between neighbouring bits of one word
are detected. Linked faults, destructive reads that leave the read data
correct, data retention and pattern-sensitive faults are not targeted.

The controller is idle after reset. At a rising edge that finds
``mbist_start`` at 1 in idle, the test starts at its first operation and
clears ``mbist_fail``. ``mbist_done`` rises 5,121 edges later, and the last
comparison is in ``mbist_fail`` in the same cycle. Both stay until
``mbist_start`` falls, and ``mbist_fail`` holds after that until the next
start or a reset.

While the controller is not idle it drives the SRAMs' address, data, write
and chip enable, and the function's reads and writes do not reach the SRAMs.
Mode changes behave as follows:

* A reset in the middle of the test stops it, clears ``mbist_done`` and
  ``mbist_fail``, and if ``mbist_start`` is still 1 the test starts again
  from its first operation.
* ``mbist_start`` falling before ``mbist_done`` ends the test. A fall seen
  at the edge at which ``mbist_done`` would rise ends the test too. The
  controller returns to idle and ``mbist_done`` does not rise. A read that
  the SRAMs took at that edge is still compared in the next cycle, and
  ``mbist_fail`` then holds every comparison made.
* ``mbist_start`` rising in the middle of function starts the test at once.
  The function's outputs are then undefined until a reset.
* After a test the row memory holds the test's data. Function must begin
  with a reset, as every frame does, and the first block line of a slice
  uses the range midpoint, so the test's data is never read.

Test isolation
~~~~~~~~~~~~~~

While ``test_mode`` and ``scan_en`` are both 1 the SRAMs' chip enables are
off, so their contents survive the scan load. Their clocks still run,
because the bank clock gates are opened by ``scan_en``.

While ``test_mode`` is 1 a bypass replaces each SRAM's read data before the
bank select and the compare. The bypass of SRAM n is the write data on its
pins, XORed with its address, write enable and chip enable repeated across
the word, and inverted for SRAM 1. In capture the logic after the SRAMs then
takes values that the pattern sets, the logic that drives the SRAM pins is
observed, and the bank select sees different data from the two banks. No
path leads from the SRAM read data to a register or output in capture.

The functional constraints leave the test pins free, with the input and
output budgets of the other control pins, so the memory test and the bypass
are timed at 1.0 GHz.

Clocking and reset
------------------

``clk`` is the only clock. Clock gates, instances of the wrapper
``mpp_clock_gate`` around the kit's ICG cell, gate each lane stage of each
path, the accumulators, the configuration and the output registers, the
force copies after l5, the column counters of both row sides and each SRAM
bank (276 gates at eight lanes). Of the 7,840 registers, 107 run on the
free clock. In scan shift every gate is opened by ``scan_en`` through its
test enable.

Full scan replaces every flop by the kit's scan flop after the floorplan,
and the flops are stitched by location into eight chains after the first
global placement, from ``scan_in[n]`` to ``scan_out[n]``. At eight lanes the
7,840 flops make chains of 980. Once the clock tree is built, each chain is
stitched again within its band of flops, leaf by leaf of the tree, because
a hop between two leaves crosses their skew and needs hold buffers, which
switch with the data in functional mode. The kit's scan flop has an inverting output
alone, so the chains invert from flop to flop. Scan shift runs at 100 MHz.

``rst_n`` clears the control state. A synchronous reset cannot act behind a
closed gate, so every register that reset clears is either ungated or behind
a gate that is open while ``rst_n`` is 0. Datapath registers are not reset.

RTL freeze
----------

The RTL was frozen at commit b264636. From there an RTL change needs a reason
from a report, a review or a failing test. Three changes have been made
since. At commit 56a7742 a packet that is not taken clears the
configuration-valid flag (review case R12, with the errors run failing
before it). For release 1.1, after the power analysis of release 1.0, each
SRAM bank's clock is gated by its access (commit 4c24a95), and the force
copies after l5 and the column counters moved behind clock gates (commit
acd70cb). Each kept the outline and the function, and the table gives the
figures after the last.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - ``LANES``
     - 8
   * - synthesized cells
     - 25,124 (7,840 registers, 276 clock gates, 4 SRAMs)
   * - die
     - 111.186 x 177.660 um, 19,753 um2
   * - core
     - 109.026 x 175.500 um, 19,134 um2
   * - utilization at the start of placement
     - 53.94%

The specification's limits hold this outline as a goal on the die area,
between 19,750 and 19,757 um2, and a ceiling of 52,000 cells, about twice the
25,400 cells of the first synthesis at eight lanes. The planned estimate of about 48,000
cells stands corrected to that size, and no logic is added to approach it.
