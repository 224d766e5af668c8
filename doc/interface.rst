Dunoon-MPP interface
====================

``dunoon_mpp`` has one clock, ``clk``, and one synchronous reset, ``rst_n``.
Every interface is valid-only. There is no backpressure, so a transfer is
taken in the cycle in which its valid is high, or it is lost. All inputs are
sampled on the rising edge of ``clk`` and all outputs come from registers.

Widths below are given for ``LANES`` = 8, the value built. With ``LANES`` = 6
the ``md_`` sample fields are 60 bits and the residual fields 72 bits.
``LANES`` is set in the package ``mpp_pkg`` and can be overridden by the
macro ``MPP_LANES``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Clock, 1.0 GHz in function, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low
   * - ``src_valid``
     - in
     - 1
     - Source beat present
   * - ``src_sop``
     - in
     - 1
     - First beat of a block or of a configuration packet
   * - ``src_cfg``
     - in
     - 1
     - Beat of a configuration packet
   * - ``src_slice_start``
     - in
     - 1
     - With a block's first beat: the block opens a slice
   * - ``src_data``
     - in
     - 120
     - Four pixels of a block, or packet data
   * - ``row_valid``
     - in
     - 1
     - Row-return beat present
   * - ``row_sop``
     - in
     - 1
     - First of a block's four row-return beats
   * - ``row_slice_start``
     - in
     - 1
     - With the first row-return beat: the block opens a slice
   * - ``row_data``
     - in
     - 60
     - Two committed pixels of the block's bottom row
   * - ``rc_valid``
     - in
     - 1
     - Rate-control word present
   * - ``rc_step``
     - in
     - 4
     - Step size of the block, 0 to 15
   * - ``rc_force``
     - in
     - 1
     - Force the block to fallback
   * - ``md_valid``
     - out
     - 1
     - One group of ``LANES`` samples for each path
   * - ``md_sop``
     - out
     - 1
     - First group of a block
   * - ``md_rgb_sample``
     - out
     - 80
     - Reconstructed samples of the RGB path
   * - ``md_ycocg_sample``
     - out
     - 80
     - Reconstructed samples of the YCoCg path, converted back to RGB
   * - ``md_fallback_sample``
     - out
     - 80
     - Reconstructed samples of the fallback path
   * - ``md_rgb_residual``
     - out
     - 96
     - Quantized residuals of the RGB path
   * - ``md_ycocg_residual``
     - out
     - 96
     - Quantized residuals of the YCoCg path, in the YCoCg domain
   * - ``md_fallback_residual``
     - out
     - 96
     - Quantized residuals of the fallback path
   * - ``md_cost_valid``
     - out
     - 1
     - The block's costs and yield flags are present
   * - ``md_rgb_cost``
     - out
     - 20
     - Cost of the RGB path
   * - ``md_ycocg_cost``
     - out
     - 20
     - Cost of the YCoCg path
   * - ``md_fallback_cost``
     - out
     - 20
     - Cost of the fallback path
   * - ``md_rgb_yield``
     - out
     - 1
     - The RGB path yields to fallback
   * - ``md_ycocg_yield``
     - out
     - 1
     - The YCoCg path yields to fallback
   * - ``md_error``
     - out
     - 4
     - Sticky error flags
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in function
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs

The ``src_`` pins are on the west edge, all others on the east edge.

Bit order
---------

A pixel is 30 bits with R in bits 9 to 0, G in bits 19 to 10 and B in bits
29 to 20. Pixel ``k`` of a beat occupies ``src_data[30k+29:30k]`` (k = 0 to 3)
or ``row_data[30k+29:30k]`` (k = 0 or 1).

A block is 8 pixels wide and 2 rows high. Its pixels are numbered
``p = 8 * row + column``, and its samples ``s = 3 * p + c`` with c = 0, 1, 2
for R, G and B. In the YCoCg path c = 0, 1, 2 stands for Y, Co and Cg.

Lane ``i`` of ``md_*_sample`` is bits ``10i+9`` to ``10i``, and lane ``i`` of
``md_*_residual`` is bits ``12i+11`` to ``12i``, a two's-complement value.
In group ``g`` of a block, lane ``i`` carries sample ``s = LANES * g + i``.
With eight lanes the component of a lane changes from group to group. With
six lanes a group is pixels 2g and 2g+1, and lane ``i`` always carries
component ``i mod 3``.

The reconstructed YCoCg samples on ``md_ycocg_sample`` are the RGB values
after the inverse conversion, so lane ``i`` holds R, G or B like the other
paths. The residuals on ``md_ycocg_residual`` are those of Y, Co and Cg.

Source interface
----------------

A block comes in four beats in four consecutive cycles: row 0 pixels 0 to 3,
row 0 pixels 4 to 7, row 1 pixels 0 to 3, row 1 pixels 4 to 7. Its first beat
has ``src_sop`` = 1 and ``src_cfg`` = 0, the other three have both at 0.
``src_slice_start`` is read with the first beat alone. The cycle of the first
beat is called c0 of the block, and all block timing counts from it. A
cycle without a beat between the first and the fourth beat breaks framing,
so the block is dropped and the beats that follow the gap are stray.

A configuration packet comes in two beats in consecutive cycles, both with
``src_cfg`` = 1 and only the first with ``src_sop`` = 1. A packet may arrive
only between blocks, that is, never between the first and the fourth beat of
a block.

.. list-table:: Configuration packet
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - ``12j+11:12j``, j = 0 to 9
     - lambda for step size j
   * - 1
     - ``12j+11:12j``, j = 0 to 5
     - lambda for step size j + 10
   * - 1
     - 84:72
     - slice width in pixels, 13 bits
   * - 1
     - 91:88
     - fallback step size
   * - 1
     - 105:96
     - per-block bit limit

Bits not listed are ignored. A slice width is legal from 128 to 4096 and a
multiple of 8. A legal packet takes effect in the cycle after its second
beat. A packet with an illegal slice width sets ``md_error[1]``, and one
whose framing breaks sets ``md_error[0]``. Either is discarded, changes no
field and clears the configuration-valid flag, so that blocks are dropped
with ``md_error[1]`` until the next legal packet. A packet that changes the
slice width inside a slice makes the predictions undefined until the next
slice start.

Blocks start at least ``48 / LANES`` cycles apart (6 cycles at eight
lanes, 8 at six). A block copies
its lambdas, bit limit and fallback step when it starts, so a packet that
arrives while earlier blocks are still in the pipeline does not change them.

Rate-control interface
----------------------

Rate control presents the block's word in c1, the cycle after the block's
first beat: ``rc_valid`` = 1 with ``rc_step`` and ``rc_force``. The word is
sampled in c1 of every block that starts, and ``rc_valid`` in any other
cycle is ignored. If ``rc_valid`` is 0 in c1, the block is coded as forced
and ``md_error[2]`` is set.

Row-return interface
--------------------

After the mode decision has committed a block, it returns the block's bottom
row in four beats in four consecutive cycles, two pixels a beat from column 0.
The first beat has ``row_sop`` = 1 and, if the block opened a slice,
``row_slice_start`` = 1. Rows come back in block order, one for every block
that produced ``md_`` output.

A block's row return must not start before its c1, and its last beat must
arrive no later than c80 of that block. With the smallest slice of 128
pixels at eight lanes, the row is read again in c1 of the block fifteen
blocks later, at c91 at the earliest, so the bound leaves 11 cycles for the
write path, which needs at most 3.

Outputs
-------

.. list-table:: Output timing, counted from c0 of a block
   :header-rows: 1

   * - Output
     - ``LANES`` = 6
     - ``LANES`` = 8
   * - ``md_valid`` for group g
     - c8 + g, g = 0 to 7
     - c9 + g, g = 0 to 5
   * - ``md_sop``
     - c8
     - c9
   * - ``md_cost_valid``
     - c18
     - c17
   * - sample latency (first beat of pixel to its group at ``md_``)
     - at most 12
     - at most 11

``md_valid`` and ``md_cost_valid`` are high in these cycles alone, for every
block that is not dropped. The sample and residual fields change only in
cycles in which ``md_valid`` is high, and the costs and yield flags only when
``md_cost_valid`` is high. They hold their values in every other cycle.
The first edge of a reset may change them.

From release 1.4 a midpoint path yields when its rate plus 2 exceeds the
block's bit limit, or when the block is forced. The 2 bits are the mode
header that the downstream coder sends ahead of every midpoint-coded block,
which the rate buffer counts. Releases 1.0 to 1.3 yield when the rate alone
exceeds the bit limit. A midpoint rate is always 12 + 16k, so the two rules
differ only where the bit limit equals the rate or the rate plus 1. A
yielding path shows its yield flag and a cost of 1048575. The cost of a path
that does not yield leaves the header out and is the same in every release.
The fallback path never yields.

For a forced block, the fields of the RGB and YCoCg paths hold the values of
the last group that was not forced, while ``md_valid`` and the fallback
fields go on as usual. After reset and before the first group that is not
forced, those held values are undefined.

Errors
------

Each bit of ``md_error`` rises in the cycle after the event and stays high
until reset.

.. list-table::
   :header-rows: 1

   * - Bit
     - Event
     - Outcome
   * - 0
     - Source framing: a beat with ``src_sop`` = 0 outside a block or
       packet; a block or packet whose next beat is missing or arrives with
       ``src_sop`` = 1 or another ``src_cfg``; a block that starts less than
       ``48 / LANES`` cycles after the last block that started
     - A broken block is dropped. A broken packet is discarded and clears
       the configuration-valid flag. A beat with ``src_sop`` = 1 that breaks
       framing starts a new block or packet. A stray beat is ignored.
   * - 1
     - A packet with an illegal slice width, or a block while the
       configuration-valid flag is clear (before the first legal packet
       since reset, or after a packet that was not taken)
     - The packet is discarded and the flag cleared, or the block is
       dropped
   * - 2
     - ``rc_valid`` = 0 in c1 of a block
     - The block is coded as forced
   * - 3
     - Row-return framing: a beat with ``row_sop`` = 0 outside a row block,
       or a row block whose next beat is missing or arrives with
       ``row_sop`` = 1
     - The words already written stay. A beat with ``row_sop`` = 1 starts a
       new row block. A stray beat is ignored. In the wide-word derivative,
       whose word is a whole block column, a row block broken before its
       fourth beat writes nothing, and no read within the row-return rules
       above can tell the difference.

An early block (one that breaks the spacing) does not start, so it does not
move the spacing reference and gets no rate-control word. Nor does a block
that is dropped while the configuration-valid flag is clear. A dropped block
produces no ``md_`` output and expects no row return. It still advances the
read-side column and line counters, so the write column falls one behind the
read column for the rest of the slice, and the predictions of the following
block lines of that slice are undefined. Blocks that follow an early block in the same
slice, on its own line too, may use a prediction fetched for another column.
The next slice start restarts both counters, and the predictions are exact
again from there. Blocks that are dropped while the configuration-valid flag
is clear leave the counters as they are. The ``src_slice_start`` of any
other block that is not coded (an early block, or a started block dropped
for its framing) restarts the read side alone, and the predictions are exact
again from the next coded block that opens a slice.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A predictor read and a row-return write on one bank in one cycle
     - The read goes ahead. The write waits one cycle in a one-word buffer.
       It never meets the next write, which comes at least two cycles later
       (four in the wide-word derivative).
   * - A read and a write on one address
     - Does not occur within the row-return bound above, because a block
       column's word is read for the next line before that line's row
       return for the column can start.
   * - A packet and a block
     - A packet beat inside a block breaks framing (bit 0), the block is
       dropped and the packet is taken if it is framed. A block's first
       beat in place of a packet's second beat breaks the packet, which
       clears the configuration-valid flag, so that block is dropped too
       (bits 0 and 1).
   * - A block while earlier blocks are in the pipeline
     - Every value that a block uses (step, force, predictor, lambdas, bit
       limit, fallback step) travels with it, so blocks at the smallest
       spacing do not disturb each other.
   * - Reset in mid-transfer
     - A block, packet or row return that is in progress when ``rst_n``
       falls is lost, and blocks in the pipeline produce no more output.
   * - A transfer in the first cycle after reset
     - It is taken. A block there is dropped with ``md_error[1]`` unless a
       legal packet has come since reset.
   * - A block whose rate-control word is missing
     - Coded as forced, ``md_error[2]``.

Reset
-----

While ``rst_n`` is 0 no transfer is taken on any interface. From the cycle
after the first rising edge of ``clk`` with ``rst_n`` = 0, ``md_valid``,
``md_sop``, ``md_cost_valid``, ``md_rgb_yield``, ``md_ycocg_yield`` and
``md_error`` are 0. Reset clears the configuration-valid flag, the block and
row-return framing, the spacing reference, the column and line counters (as
at a slice start), the write buffer and the error flags. The configuration
values, the row memory and the datapath registers are not reset. A transfer
in the first cycle with ``rst_n`` = 1 is taken.

Rows of blocks from before a reset that come back after it are written from
column 0, so the predictions are exact again from the next slice start.

Scan
----

In function ``scan_en`` is 0. In scan shift ``scan_en`` is 1, every clock
gate is open, and the eight chains shift from ``scan_in[n]`` to
``scan_out[n]``. The chains are stitched after placement, and in the RTL
``scan_out`` is 0.
