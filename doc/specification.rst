Dunoon-MPP specification
========================

Dunoon-MPP trial-codes each 8x2 block of 10-bit RGB 4:4:4 video in three
paths at once for the mode decision of a VDC-M display stream encoder. The
paths are midpoint prediction in RGB, midpoint prediction in YCoCg-R, and
fallback, which is midpoint prediction in RGB at a fixed step size from the
configuration. For every block the mode decision receives each path's
reconstructed samples, its quantized residuals and its cost. Two copies serve
an XR headset, one for each eye's 3200x3200, 120 Hz panel link.

The block is hardened as one flat ASAP7 macro, ``dunoon_mpp``, clocked at
1.0 GHz, with four ``fakeram_256x128`` SRAMs that hold the committed bottom
row of the previous block line. Ports, bit order and the outcome of every
meeting of requests are given in the interface specification (Dunoon-MPP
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

which ranges from 12 to 588. The fallback path codes every sample at the
width that its step size allows for any RGB residual, so its rate is fixed
by the fallback step:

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

The bits per sample are the width of ``(1023 + 2^(s-1)) >> s`` (1023 for
s = 0), and the rate is 48 times that, at most 528.

Cost and yield
~~~~~~~~~~~~~~

Lambda is the 12-bit value of the configured table indexed by the step size
that the path used. A path's cost is ``min(SAD + lambda * rate, 2^20 - 1)``.
The product reaches 4095 x 588 = 2,407,860, so saturation is reachable.

A midpoint path yields when its rate exceeds the bit limit of the block's
configuration, and both midpoint paths yield when the block is forced. A
yielding path reports its yield flag and a cost of ``2^20 - 1``.

Configuration
~~~~~~~~~~~~~

A configuration packet carries the slice width, sixteen lambdas, the
fallback step and the bit limit. Blocks ahead of the first legal packet since
reset are dropped. A block copies its lambdas, bit limit and fallback step
when it starts.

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

With eight lanes a group is no longer whole pixels. The forward conversion
then works on the up to four pixels that a group touches, and the lanes take
their samples from those. The reconstructed YCoCg samples are regrouped into
whole pixels in a stage between L5 and L6, which waits for the next group,
and all three paths take that stage so that ``md_`` stays aligned. Group g
reaches ``md_`` in c9 + g, the sample latency is 11 and the costs come in
c17.

Broadcast registers
~~~~~~~~~~~~~~~~~~~

The step size, force and predictor registers feed eighteen lanes spread over
the block. Each such register and each of its copies drives at most 32 leaf
loads after placement, counted through buffers and inverters. The RTL copies
are kept through synthesis, and a step after placement clones any register
that still has more than 32 loads, at the centroid of its loads.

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

The row return writes one word for every two beats. A read never waits, and
a write to a bank that is being read waits one cycle in a one-word buffer.
The write column counter restarts at ``row_slice_start``, independently of
the read side. The read side keeps a column counter and a first-line flag,
which restart at ``src_slice_start``, step at every block's first beat
(dropped blocks too, except those ahead of the first legal packet), and wrap
at the slice width.

The kit's behavioural model of the SRAM ORs each write into the old word and
drives X on idle cycles. The project's own model of ``fakeram_256x128``
overwrites, and changes its read data to a scrambled value on every cycle
without a read, so that read data used a cycle late shows in simulation. It
serves every RTL and netlist simulation.

Clocking and reset
------------------

``clk`` is the only clock. Clock gates, instances of the wrapper
``mpp_clock_gate`` around the kit's ICG cell, gate each lane stage of each
path, the accumulators, the configuration and the output registers. In scan
shift every gate is opened by ``scan_en`` through its test enable.

``rst_n`` clears the control state. A synchronous reset cannot act behind a
closed gate, so every register that reset clears is either ungated or behind
a gate that is open while ``rst_n`` is 0. Datapath registers are not reset.
