Dunoon-MPP verification
=======================

The design is verified against a reference model at its ports, cycle by
cycle. The model (``model/mpp_model.py``) is written from the specification
and the interface specification alone, and so is the testbench
(``tests/bench/dunoon_mpp_tb.sv``), by a different author than the RTL.

Reference model and cases
-------------------------

The model is a cycle-level model of the ports. For each cycle it takes the
input ports and gives the expected outputs, with a mask that leaves out
every value the specification calls undefined: the held midpoint fields
before the first group that is not forced, predictions after a dropped block
or a row-framing error until the next slice start, and datapath values that
reset does not clear. ``model/gen_cases.py`` drives the model with the
stimulus of each run and writes a stimulus file and an expected file for it
into ``tests/cases``. The files are generated, and they are rebuilt
identically by ``python3 model/gen_cases.py``. ``model/test_model.py`` checks
the model's arithmetic against values worked by hand, and the configuration
rule on short stimuli (225 checks).

The model acts as the mode decision too. It returns the bottom row of every
block that is not dropped, in block order, within the interface's bound.

Testbench
---------

The testbench drives each cycle's inputs at a fifth of the period after the
rising edge, samples the outputs just before the next edge and compares every
checked field. It also checks that the sample and residual fields hold while
``md_valid`` is low and the costs and yields hold while ``md_cost_valid`` is
low. It has a watchdog, and its last line is ``BENCH PASS`` or ``BENCH
FAIL``. Every run prints the largest sample latency and cost latency that it
measured at the ports, and the sustained run prints the block rate.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Contents
   * - ``arith``
     - 2207
     - rounding on both signs at steps 1 to 4, steps 0 and 15, samples at 0
       and 1023, Co and Cg at their ends, every fallback step, the clamps,
       YCoCg residuals at plus and minus 2046, a rate at and one over the bit
       limit, costs at 2^20 - 2 and 2^20, saturation, ignored packet bits.
       Fallback-range section: at every fallback step, a predictor of 0
       with samples of 1023 and the reverse, with lambdas that make every
       step's cost distinct. Residual-width section: 77 probes at step 0
       with residuals of -2^k, +2^k, 2^k - 1 and -2^k - 1 in each path,
       spans of -4 to +3, all-zero components and blocks equal to their
       predictor, each with the bit limit at its rate and one below
   * - ``random``
     - 1660
     - three slices (128, 256 and 136 pixels) of three lines, random steps,
       forces, gaps, packets and row timing, rate words outside c1
   * - ``workload``
     - 2371
     - a 512-pixel slice, 384 blocks back to back, rows returned from the
       path of least cost
   * - ``errors``
     - 3084
     - each error behind its own reset: block before configuration, illegal
       widths, missing rate word, early block, stray beats, missing beat, a
       new first beat inside a block, a packet inside a block, packet
       framing, three row-framing faults. Beat-gap section: a gap of one
       and of more cycles after each of beats 0 to 2, beats at c0, c1, c2
       and c7, and beats at every other cycle. Lost-packet section: a
       frame, then an illegal packet with other values and the next frame's
       blocks dropped, eight illegal widths, dropped blocks that must leave
       the counters, three broken packets, each followed by a legal packet,
       and a new packet in a second beat's slot
   * - ``reset``
     - 996
     - reset during a source block, a packet, a row return and at c1, each
       with a transfer in the first cycle after it, a block with no packet
       after reset dropped and flagged
   * - ``slice128``
     - 600
     - the smallest slice, five lines, the last row beat at c80
   * - ``slice4096``
     - 6273
     - the largest slice, two lines and four blocks of a third
   * - ``overlap``
     - 351
     - step, predictor, force and configuration changing from block to
       block at the smallest spacing, forced after unforced and the reverse
   * - ``rows``
     - 483
     - four lines whose returned rows differ in every bit
   * - ``source``
     - 447
     - back-to-back blocks with unrelated content
   * - ``bank``
     - 444
     - the row-return phase swept against the reads, 10 to 21 writes meeting
       a read on one bank
   * - ``dropped``
     - 641
     - an early block in mid-line, the rest of its slice, then a new slice
   * - ``l8_directed``, ``l6_directed``
     - short
     - a directed case for each lane count; the six-lane one runs on a
       build with ``MPP_LANES`` = 6

The twelve sign-off runs take 1.0 s together in Verilator (run 12). Each prints a
sample latency of 11 cycles and a cost latency of 17, and the sustained run
one block every 6 cycles. The six-lane build prints 12 and 18.

Coverage and mutants
--------------------

All runs together reach 100% of the RTL's lines (411) and branches (136).
Of the sign-off's mutants, 29 of 30 over all modules and 19 of 20 in control
logic are caught. The two survivors cannot be seen at the ports. One opens a
clock gate of a stage whose output is held anyway, which changes power
alone. The other drops the reset of the sequencer's block delay line, whose
pulses reach only logic that the reset valid chain already blocks. These
figures come from the sign-off of run 20 (commit d074c58, with the RTL of
commit acd70cb), which drew the same two survivors as run 12, and the
mutants step of CI repeats them at every landing. Of the mutants drawn in
run 20, one fell in the enable of a clock gate added for release 1.1 (the
read column's, caught by the ``overlap`` run) and none in the bank gates'
enables, which the gating bench checks instead. No test can show
either survivor at the ports, so they stay listed here rather than answered
by a test.

Own sign-off checks
-------------------

The sign-off command judges the layout, the netlists and the testbench. The
checks below cover what it does not measure, and ``make own-checks`` runs
them on the final layout.

.. list-table::
   :header-rows: 1

   * - Check
     - What it holds
   * - scan shift (``tests/scan``)
     - with ``scan_en`` at 1 and the clock at 100 MHz, a walking bit and
       random bits leave each of the eight chains after exactly its length,
       with the polarity that the chain's inversions give
   * - scan DEF (``scripts/check_scan_def.py``)
     - every chain traced in the final netlist from ``scan_in[n]`` through
       each flop's ``SI`` and ``QN`` to ``scan_out[n]`` in the order, pins
       and length of the scan DEF; spare flops outside the chains; the
       change's new registers in them
   * - scan test (``scripts/scan_test.py``, ``tests/scan``)
     - 64 random patterns loaded through ``scan_in``, one capture with
       ``scan_en`` at 0, unloaded through ``scan_out``; every captured bit
       and output equal to the level's RTL, no flop without an RTL
       register (Scan test and fault grading)
   * - four-state reset (``tests/fourstate``)
     - on the RTL and on the final netlist, with X allowed, no control output
       (``md_valid``, ``md_sop``, ``md_cost_valid``, the yields,
       ``md_error``) is unknown from the first edge in reset, with no packet
       during reset, and a block after reset is dropped with ``md_error[1]``
   * - bank clock gating (``tests/gating``)
     - on the RTL and on the final netlist, at the grade's period, in the
       testbench's ``workload`` and ``bank`` runs, each
       SRAM clock pin rises once in every cycle whose ``ce_in`` is high at
       the clock edge and never in another cycle, and the four banks' edges
       equal two for each pair read and one for each write at the SRAM
       pins. In a scan shift of 40 cycles every bank clock rises in every
       cycle
   * - Vt mix (``scripts/check_vt_mix.py``)
     - SLVT at most 32% of the standard cells, taps and fill left out
   * - outline (``scripts/check_outline.py``)
     - west and east edges 1.6 times the north and south edges within 1%,
       and the utilization at the start and the end
   * - spare cells (``scripts/check_spares.py``)
     - every group of the spare plan with every kind in its count and cell,
       placed and fixed, each input on its group's tie net and each output
       without a load, and every logic cell outside the SRAM pin channels
       within 15 um of a spare of each kind
   * - spares by stage (``scripts/count_spares.py``)
     - the same spares by kind after placement, after the tree and in the
       final layout
   * - broadcast loads (``scripts/broadcast_report.tcl``)
     - every step, force and predictor register and copy within 32 leaf
       loads, counted through buffers and inverters, the set named by stem
       as the specification gives it (Broadcast registers)
   * - broadcast fault (``make check-broadcast-fault``)
     - the report fails on the checked database with 33 loads planted on a
       lane's upper step copy (``scripts/broadcast_plant.tcl``), and names
       that register; CI runs it on each level's placed database
   * - equivalence of the final netlist
     - the final netlist against the RTL, ``scan_en`` held at 0

The gating bench (``bank_gating_tb``) runs the testbench unchanged inside it
and watches the row memory's SRAM pins by their hierarchical names, so a run
fails when the testbench fails as well. Edges are counted between falling
edges of ``clk``, so a late, doubled or unknown bank clock is also reported.
Its shift run (``bank_gating_shift_tb``) drives the ports itself, because
the testbench holds ``scan_en`` at 0. ``make check-gating`` takes about a
second. In its ``workload`` run on the RTL of commit acd70cb each bank is
clocked in 384 of the 2,370 checked cycles (duty 0.162), for 384 pair reads
and 768 writes. ``make check-gating-netlist`` runs the same three runs on the
final netlist with the cell models, and reaches the SRAM pins by their flat
names. Because the netlist's datapath flops have no reset, its shift run first
fills every chain with a known pattern for 1,024 cycles, more than the 980 flops
of a chain, and the monitor starts after the fill. On both grades' netlists it
counts the same 1,536 bank edges in the ``workload`` run as on the RTL, each
run in about a second.

Every own check runs on each grade's final layout, with ``make own-checks`` for
the 1.0 GHz grade and ``make GRADE=1g2 own-checks`` for the 1.2 GHz grade. The
testbench runs at each grade's period in sign-off (``bench`` and ``gatesim``),
from the grade's design description.

Equivalence is checked three times. The sign-off's equiv check proves the
final netlist equal to the synthesized one, and its rtl check matches the
final netlist to the RTL. In run 33 the rtl check proved all but 6 of its
24,677 compare points in the 1.0 GHz grade and all but 3 in the 1.2 GHz
grade (``cost_unit.group_sad`` bits), which rest on 20,000 random cycles, so
it is not a full proof. The own check proves each grade's final netlist
against the RTL in full, with ``scan_en`` held at 0, and it is the proof of
record. The metal-only rehearsal's netlist is proved the same way (``make
rehearsal``), and sign-off's equiv, rtl and gatesim pass on it (run 34).

Clock skew and insertion delay at the port registers are measured by the
sign-off's own timing (its check ``clocks``, with the figures
``clock_latency_ns``, ``clock_skew_ns`` and ``port_skew_ns``), so no script
of the project repeats them.

The faults of ``signoff/dunoon_mpp.toml`` plant the review's hazards one at
a time in a copy of the project and expect the testbench to fail: an SRAM
model that ORs its writes (R2), a configuration-valid flag that reset leaves
set (R4), and a dequantizer that reads the L4 step copy (R1).

Mode header change of release 1.4
---------------------------------

Release 1.4 counts the 2-bit mode header of every midpoint-coded block
against the bit limit, by the rule that the interface specification gives.
It is made in metal on the routed layouts of release 1.3 in both grades. The
RTL in ``rtl/`` stays that of release 1.3, which the sections above
describe. The change to the RTL and the model is
``eco/mode_header_function.patch``, and ``make mode-header-source`` applies
it to a copy in ``build/mode_header/source``, with the specification, which
states release 1.4's rule, and with design descriptions of both grades that
read the copy.

Cases
~~~~~

The patched model was run on the stimulus of every case, and its expected
output was compared with that of release 1.3.

.. list-table::
   :header-rows: 1

   * - Case
     - Expected lines changed
     - Blocks changed
   * - ``arith``
     - 906 of 2207
     - 151
   * - ``random``
     - 10 of 1660
     - 1
   * - the other twelve cases
     - 0
     - 0

The locked bench reads its cases from ``tests/cases``, so the two cases of
the change carry names of their own. ``make mode-header-cases`` generates
them with the patched model's generator, whose name stands on the first line
of each file. The change's design description keeps twelve runs, with
``header_arith`` and ``header_random`` in place of ``arith`` and ``random``.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Contents
   * - ``header_arith``
     - 5672
     - the sections of ``arith``, with the limits of the probes that put the
       bit limit at a rate or one below it raised by 2, because each probe
       would otherwise yield under the new rule and show no cost. Boundary
       section: every midpoint rate that a block can have (k = 0 to 33 in
       RGB, rates 12 to 540, and k = 0 to 35 in YCoCg, rates 12 to 572),
       each at bit limits R - 1, R, R + 1 and R + 2, unforced and forced,
       560 blocks
   * - ``header_random``
     - 1660
     - the stimulus of ``random`` with the patched model's expected output

``header_arith`` runs 5,672 cycles against the 2,207 of ``arith``, and the
twelve runs of the change take 1.53 s together in Verilator against 1.09 s
for those of release 1.3 (run 36).

``make check-mode-header-cases`` generates every case again from the patched
model in a copy of its own. It fails if a committed ``header_`` file is
missing or differs from the generated one, if ``arith`` or ``random`` keeps
its expected output or changes its stimulus, or if any other case changes
below its first line.

Boundary test
~~~~~~~~~~~~~

``make mode-header-boundary`` runs ``header_arith`` on the RTL of release
1.3 and on the patched copy. It passes only when the first run fails with
mismatches on midpoint costs and yield flags alone and the second passes.

.. list-table::
   :header-rows: 1

   * - RTL
     - Result in run 36
   * - release 1.3
     - ``BENCH FAIL`` with 3,324 mismatches, every one on a midpoint cost or
       yield flag, the first at cycle 246 (``md_rgb_yield`` expected 1, got
       0). 1,968 of them fall in the boundary section, and the blocks that
       show them are exactly its 140 unforced blocks at limits R and R + 1
   * - patched copy
     - ``BENCH PASS``

Function sign-off
~~~~~~~~~~~~~~~~~

The change's sign-off configurations (``signoff/dunoon_mpp_mode_header.toml``
and ``signoff/dunoon_mpp_1g2_mode_header.toml``) read the patched copy's
design descriptions. The function steps of the change's sign-off (``--only
lock,design,bench,coverage,mutants``) gave these figures in run 36.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
   * - line coverage
     - 100% of 413
   * - branch coverage
     - 100% of 133
   * - mutants caught
     - 29 of 30 over all modules, 19 of 20 in control logic
   * - surviving mutants
     - 19 and 109, the same two as in release 1.3

The review faults are planted one at a time in ``rtl/`` of a copy of the
project, as for the base, and each names ``make mode-header-source`` as its
build, which carries the fault into the patched copy. The SRAM model that ORs its writes and the dequantizer that
reads the L4 step copy are caught in ``header_arith``, and the
configuration-valid flag that reset leaves set in ``reset`` (run 36).

Checks on the changed layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make mode-header`` hashes the base's final DEF and GDS, makes the change
with the metal-only stage, and then makes the base again, which must leave
both files as they were. ``make mode-header-checks`` runs the own checks on
the change's final layout, with ``GRADE=1g2`` for the 1.2 GHz grade.

.. list-table::
   :header-rows: 1

   * - Check
     - On the changed layout
   * - scan shift
     - the change's chain table, which holds the 3 new registers
   * - four-state reset
     - the patched RTL and the change's final netlist
   * - bank clock gating
     - the patched RTL and the change's final netlist, in the ``workload``
       and ``bank`` runs, whose expected output the change leaves alone
   * - Vt mix, outline, broadcast loads and their fault
     - as on the base
   * - spare cells
     - the final DEF read with the change's patch, and the planted faults of
       the base together with those of a planted change
   * - spares after the change (``make check-spare-counts-eco``)
     - the change's final DEF against the base's, which must hold the
       base's spares less the 3 spare flops that the patch's ``new`` lines
       rename, and a planted change that must fail the count
   * - equivalence of the final netlist
     - against the patched RTL, ``scan_en`` held at 0
   * - equivalence against the RTL of release 1.3 (``make
       mode-header-equivalence-fault``)
     - the same proof against the unpatched RTL, which must fail

With the patch, the spare check accepts the spares that the patch uses and
the cells that it frees, provided each freed cell has every input on a tie
net. It still fails on any other spare that is not free and tied, on a freed
cell that is not tied and on a used spare that is missing. Using a group's
only cell of a kind leaves logic farther than 15 um from a free spare of that
kind, so after a change the distance is reported as a figure and is not
held to the bound.

The own proof of the change's final netlist against the patched RTL is the
proof of record, and the same proof against the RTL of release 1.3 must
fail. Sign-off's equiv check compares the change's final netlist with the
patched RTL's own synthesis, and its rtl check matches it to the patched RTL
(runs 36 and 37).

Compact derivative
------------------

The compact derivative is verified as the 1.0 GHz grade is, with release
1.4's function. Its synthesis, the proof of its final netlist, the RTL runs
of the own checks and its gate-level runs read the patched copy that ``make
mode-header-source`` writes, never ``rtl/`` as it stands. Its sign-off
configuration (``signoff/dunoon_mpp_compact.toml``) includes the compact
limits, which are the 1.0 GHz grade's with goals on the die's width, height
and area and on power, and reads the design description of the mode header
change, whose twelve runs take ``header_arith`` and ``header_random`` in
place of ``arith`` and ``random``. The locked testbench and cases are used
as they are. The three faults of the 1.0 GHz grade are planted in ``rtl/``,
carried into the copy by ``make mode-header-source``, and each fails the
derivative's bench.

``make DERIVATIVE=compact own-checks`` runs every own check on the
derivative's final layout: scan shift, four-state reset on the patched RTL
and the netlist, bank clock gating on both, Vt mix, outline, spares against
the compact plan with their faults, spares by stage with its fault, broadcast
loads with their fault, and the equivalence of the final netlist with the patched RTL. The
spare check also holds the plan's share to 1 to 2% of the placed cells
(1.40% in the 1.0 GHz grade, 1.43% in the derivative). The floorplan check
holds a fixed outline's starting utilization to the floorplan generator's
estimate within 1%, in place of the 54% of the release outline. ``make
check-pin-lists`` generates the compact pin list again and compares it with
the committed one, and generates release 1.0's list from the release outline
by the same rule, which must give it back exactly. Run 42 passed all of
these, and the whole sign-off.

Wide-word derivative
--------------------

The wide-word derivative is verified as the compact derivative is, with its
own RTL. ``make wide-source`` writes the mode header copy and the
derivative's design description, which lists the copy's files with
``rtl_wide/mpp_row_memory.sv`` in place of the four-bank row memory, names
``fakeram7_256x256`` as its macro and keeps the copy's twelve bench runs. The
sign-off configuration (``signoff/dunoon_mpp_wide.toml``) includes the
derivative's limits and passes ``SRAM_MASTER`` to both modes' constraints.
The sign-off's bench, gate-level runs, coverage and mutants therefore run on
the new row memory, which is among the mutated units. The SRAM write fault is
a patch on the project's model of ``fakeram7_256x256``. The two RTL faults
keep their patches on ``rtl/`` and are carried into the derivative's RTL by
``make wide-source``. Each of the three fails the bench.

The twelve runs are the sign-off's maximum, so the collision of a read and a
write on one bank is shown by the two-bank gating bench
(``tests/gating/bank_gating_wide_tb.sv``). Besides the clock checks of the
four-bank bench, it predicts every row write from the pins, the slice width
included, and checks that each block column is written once, in the cycle
after its fourth beat is taken, to bank ``b mod 2`` at address ``b >> 1``
with the beats as data. A write that meets a read of its bank must land in
the next cycle with its address and data. The bench counts these meetings
on each bank and fails if the ``bank`` case has none, or the ``rows`` case
none on bank 0.

.. list-table:: Two-bank gating runs on the RTL
   :header-rows: 1

   * - Case
     - SRAM reads
     - SRAM writes
     - Bank clock edges
     - Writes that waited, bank 0 and bank 1
   * - ``workload``
     - 384
     - 384
     - 768
     - 0 and 0
   * - ``bank``
     - 64
     - 64
     - 128
     - 0 and 10
   * - ``rows``
     - 64
     - 64
     - 128
     - 4 and 0

The same workload on the four-bank memory gives 384 pair reads, 768 writes
and 1,536 bank clock edges. Every case of the sign-off's bench was also run
through the two-bank gating bench once by hand. Writes waited in
``header_random`` (11 on bank 0 and 7 on bank 1), ``slice4096`` (42 and 40)
and the two cases above, and in no other. The directed cases of
``tests/bench.mk`` pass on the derivative's RTL at eight and six lanes,
also run by hand.

``make DERIVATIVE=wide own-checks`` runs every own check on the derivative's
final layout, with the two-bank gating bench and its faults in place of the
four-bank ones.

Memory test derivative
----------------------

The memory test derivative is verified with the wide-word derivative's
cases, on its own RTL and its own bench. ``make wide-mbist-source``
assembles the sources in ``build/wide_mbist/source`` (the wide-word
derivative's, ``rtl_mbist/mpp_mbist.sv`` and the patch
``rtl_mbist/test_logic.patch``), generates the bench and writes the design
description. Its SRAM model (``tests/models/fakeram7_256x256_faults.sv``)
behaves as the shipped one unless a run plants a fault.

SRAM faults
~~~~~~~~~~~

A run plants one fault with ``+sram_fault=KIND,N``, and only the instance
whose path contains ``memories[N]`` takes it. The path is the same in the
RTL and in the flat netlist, whose instance is ``\row_memory.memories[N].sram``.
An unknown kind or a malformed argument stops the run.

.. list-table:: Planted SRAM faults
   :header-rows: 1

   * - Kind
     - Fault
   * - ``stuck0``
     - bit 7 of word 0x13 stuck at 0
   * - ``stuck1``
     - bit 131 of word 0x80 stuck at 1
   * - ``norise``
     - bit 66 of word 0xc4 cannot rise from 0 to 1
   * - ``couple``
     - a write that raises bit 18 of word 0x21 inverts bit 18 of word 0x5a
   * - ``alias``
     - address 0x9b reads and writes word 0x37
   * - ``upper``
     - bit 200 of word 0x6e stuck at 1
   * - ``unused``
     - bit 250 of word 0xf0 stuck at 0, one of the 16 bits that the
       function writes as 0

Level bench
~~~~~~~~~~~

The level's bench is the locked testbench with lines added and none
changed. ``scripts/wide_mbist_bench.py generate`` inserts the blocks of
``tests/mbist_bench/added_lines.txt``, each beside an anchor line that must
occur once in the locked file. ``check`` takes the generated bench apart
again, removes exactly those blocks, and requires the rest to equal the
locked file byte for byte. ``make check-wide-mbist-bench-fault`` changes
line 7 of a copy and must see the check refuse it.

.. list-table:: Added lines, by anchor in the locked bench
   :header-rows: 1

   * - Anchor
     - Lines
     - Content
   * - before ``module dunoon_mpp_tb;``
     - 1
     - a line that names the generator
   * - after ``logic [7:0] scan_out;``
     - 4
     - ``test_mode``, ``mbist_start``, ``mbist_done``, ``mbist_fail``
   * - after the ``scan_in`` port connection
     - 4
     - the four port connections
   * - before ``initial begin``
     - 157
     - constants, variables and the tasks of the memory test phase
   * - after ``scan_in = '0;``
     - 5
     - the test inputs and the phase's variables at 0
   * - before ``fork``
     - 2
     - the call of the memory test phase
   * - before ``$display("BENCH PASS");``
     - 3
     - ``mbist_done`` and ``mbist_fail`` must be 0 after the case

The memory test phase runs only in a run with ``+mbist=full``, ``abort`` or
``reset``, before the locked bench starts its clock and watchdog, and drives
the clock itself. It resets the block, then runs the test: ``abort`` and
``reset`` first stop a test at edge 2,901 (in the checkerboard's second
element) by dropping ``mbist_start`` or by a reset with ``mbist_start``
held, and check that ``mbist_done`` stays 0 and that ``mbist_fail`` holds or
clears. The full test must clear ``mbist_fail`` at its start, raise
``mbist_done`` after exactly 5,121 edges, and leave ``mbist_fail`` at 00 for
good SRAMs and at bit N alone for a fault in SRAM N, with no other bit at any
edge. ``mbist_done`` must hold while ``mbist_start`` does and fall after it.
In the partial tests, ``test_mode`` is raised for one cycle at the compares
of word 255 in elements 1 to 4 (edges 767, 1,279, 1,281 and 1,793). The
next operation then writes word 255 with every address bit, the write enable
and the chip enable at 1, so SRAM 0's bypass equals the expected word and
SRAM 1's is its inverse, and only ``mbist_fail[1]`` may rise. This checks
the bypass and the direction of the march; the reset or restart that
follows clears the bit. Any miss fails the run, which then runs its case
from reset as the locked bench does.

.. list-table:: The twelve runs and their RTL times (Verilator, sign-off
   function run of the level)
   :header-rows: 1

   * - Run
     - Memory test
     - Time
   * - ``header_arith``
     - full, good SRAMs
     - 0.56 s
   * - ``header_random``
     - abort, ``stuck0`` in SRAM 1
     - 0.34 s
   * - ``workload``
     - none, the run whose activity gives the power
     - 0.23 s
   * - ``errors``
     - reset, ``stuck1`` in SRAM 1
     - 0.46 s
   * - ``reset``
     - full, ``norise`` in SRAM 0
     - 0.24 s
   * - ``slice128``
     - full, ``couple`` in SRAM 1
     - 0.18 s
   * - ``slice4096``
     - full, ``upper`` in SRAM 0
     - 0.74 s
   * - ``overlap``
     - full, ``alias`` in SRAM 1
     - 0.16 s
   * - ``rows``
     - full, ``unused`` in SRAM 1
     - 0.20 s
   * - ``source``
     - abort, good SRAMs
     - 0.24 s
   * - ``bank``
     - reset, good SRAMs
     - 0.29 s
   * - ``dropped``
     - full, ``stuck0`` in SRAM 0
     - 0.19 s

The twelve take 3.7 s together. Every fault kind was also run in both SRAMs
with every case by hand, and all passed but ``alias`` before ``slice4096``,
which is not used. The fault stays in the model through the case, and
``slice4096``, which writes both aliased addresses, then reads wrong row
data and fails, as it should. With
the plain SRAM model every fault run fails at ``mbist_done``. On the
synthesized netlist in Verilator, outside the sign-off, the twelve runs took
22 to 93 s each, most of it in the memory test.

In the level's function sign-off (``--only design,bench,coverage,mutants``,
default seed) the runs reach 459 of 459 lines and 171 of 171 branches with
no exclusion, and catch 29 of 30 mutants and 19 of 20 in control logic. The
two survivors are in the shared design (a lane clock gate's enable stuck at
1 and ``block_delay`` without its reset). Seeds 1 and 2, run by hand, gave
29 of 30 and 20 of 20, and 30 of 30 and 19 of 20. The survivor of seed 1 is
SRAM 0's ``access`` stuck at 1, which the bypass shows only with
``test_mode`` high in function. Mutants made by hand in the test logic that
no run catches: SRAM 1's bypass bits, the ``rst_n`` term of the compare
flag, the checkerboard's phase swapped, ``shift_hold`` tied to 0, and the
reload of ``write_phase``, which no element after M0 can tell.

Memory test bench
~~~~~~~~~~~~~~~~~

``tests/mbist/mbist_tb.sv`` runs the memory test alone on the level, with
the scenarios of the specification (Memory test derivative): good SRAMs,
each fault, a reset in the middle of the test, ``mbist_start`` falling
before ``mbist_done``, and ``mbist_start`` rising during function. After
each run with good SRAMs it resets the block and runs the ``rows`` case
against its expected output. Every run checks both fail bits and prints
``FIGURE cycles 5121``.

.. list-table:: Memory test bench
   :header-rows: 1

   * - Target
     - Runs
     - Result
   * - ``make mbist-test`` (RTL, simulator)
     - good; seven faults in each SRAM; reset, abort and start in function,
       each with good SRAMs and with a fault
     - 21 pass
   * - ``make mbist-test-verilator`` (RTL, random start)
     - the same 21
     - 21 pass
   * - ``make mbist-test-netlist`` (final netlist, from X)
     - good; ``stuck1`` in SRAM 0; ``couple`` in SRAM 1
     - 3 pass
   * - ``make check-mbist-test-fault``
     - a fault with good SRAMs expected; a fault in SRAM 1 with SRAM 0
       expected; a count one short; an unknown kind; a malformed argument
     - 5 fail, each with its own message

Equivalence with the wide-word derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make wide-mbist-equivalence`` proves in three steps that, from a reset
with ``test_mode`` and ``mbist_start`` at 0, the level behaves as the
wide-word derivative and ``mbist_done`` and ``mbist_fail`` stay 0.

#. The controller alone, from any power-up state and with any read data
   and resets, with ``mbist_start`` at 0: from the first edge with
   ``rst_n`` at 0 on, its select, access, write, done and fail outputs are
   0. The proof is unbounded (property-directed reachability), with five
   assertions, and only a pass counts.
#. A copy of the level's RTL whose controller has those five outputs tied
   to 0 is read to one-bit gates, and that reading is proved equal to the
   reference reading of the same copy.
#. The gate reading against the wide-word derivative's RTL, with
   ``test_mode`` and ``mbist_start`` held at 0, the SRAMs compared at their
   pins and ``scan_en`` left free.

The copy and the level's RTL have the same registers and the same inputs
to the controller, and by step 1 the tied outputs equal the controller's
from the first reset on, so the two behave alike, and step 3 carries that
to the wide-word derivative. The equivalence tool's reset mode on the
level's own RTL leaves the controller's unpaired state free and reports a
difference in a state that reset never reaches, which is why step 1 stands
apart. ``make wide-mbist-equivalence-fault`` plants a controller whose reset
state is not idle (step 1 fails at its first step) and an inverted bypass
select (step 3 fails at ``md_rgb_sample[0]``). The whole proof takes about
25 s.

Own checks of the level
~~~~~~~~~~~~~~~~~~~~~~~

``make DERIVATIVE=wide_mbist own-checks`` runs the wide-word derivative's
own checks on the level's final layout, and the level's own: the memory
test bench on the RTL and the final netlist with its faults, the check of
the generated bench, and the proof against the wide-word derivative with
its faults. The scan shift, four-state and gating benches connect the block
by name and lack the test pins, so the level builds copies of them
(``scripts/test_pins_bench.py``, with the lines of
``tests/*/*_wide_mbist.txt``) that hold ``test_mode`` and ``mbist_start``:

* The scan shift bench holds ``test_mode`` at 1 and ``mbist_start`` at 0,
  as the scan test does.
* The four-state bench holds both at 0 and also checks that ``mbist_done``
  and ``mbist_fail`` are a known 0 from the first reset edge.
* The gating shift bench holds ``test_mode`` at 1 and checks that both
  SRAM enables are 0 in all 40 shift cycles. A second run with
  ``mbist_start`` at 1 (``shift-busy``), in which the controller asks for
  an access in every cycle, must also see the test reach both banks, so
  that the shift hold is what keeps the enables off.

The gating faults are the wide-word derivative's, applied to the assembled
sources, and two are added: the shift hold removed from the SRAM enables
(``wide_mbist_shift_enabled``), which the busy shift run fails, and
``mbist_fail`` without its reset (``wide_mbist_fail_not_reset``), which the
four-state run fails.

Scan test and fault grading
---------------------------

Release 1.7 adds a scan test of each shipped final netlist against its RTL
and a stuck-at fault grading of its patterns. Both run on the four shipped
levels: each grade's mode header change, whose RTL is the patched copy of
release 1.4, the compact derivative, on the same copy, and the wide-word
derivative, on its assembled RTL. The integration notes (Scan) give the
protocol and the results.

Scan test
~~~~~~~~~

``scripts/scan_test.py`` draws the patterns (64 by default, seed 1): a
random state for every chain flop and random inputs, with ``rst_n`` at 0 in
one pattern of eight. The netlist bench (``tests/scan/scan_capture_tb.sv``)
drives only the ports: it loads each pattern through ``scan_in`` in the
order of the scan DEF that the test writes from the layout's chain record,
applies the inputs with ``scan_en`` at 0, strobes the outputs, gives one
clock edge and unloads through ``scan_out`` while the next pattern loads.
The RTL bench (``tests/scan/scan_capture_rtl_tb.sv``) sets the RTL's
registers to the loaded state, applies the same inputs and takes one edge.
Both use the project's clock gate model, which latches the functional
enable or ``scan_en`` while the clock is low, and the SRAM model. The
comparison covers every captured bit, read back through the unload, and
every output before the edge.

The RTL registers are paired with the netlist's flops by synthesis's
register record (``registers.tsv`` in the synthesis results), which names
each register's fate, flop and polarity, and the mode header change's new
lines add its three registers. A register that synthesis removed is held at
0 in the RTL and listed in the report (136 in the grades' changes, where the
change restored three, and in the derivatives, whose synthesis read the
patched RTL); a netlist flop with no register fails the test. The bits
that a pattern cannot set are found from the netlist: a flop or an output
whose input cone within the cycle holds an SRAM read data pin is left out,
whatever the RTL gives there. In every shipped level that is the 240 flops
of ``predictor.row_pixels`` and no output. No level has a broadcast clone.

A level can hold inputs at constants in every pattern (``SCAN_CONSTANTS``,
``test_mode=1`` in the memory test derivative and none elsewhere). The held
ports leave the random inputs, both benches tie them, and the cone tracing
carries their values through the cells, whose functions it reads from their
models: a path stops at a cell input that cannot change the output while the
constants hold. With ``test_mode`` at 1 the bypass cuts the SRAM read data
from every cone, so the memory test derivative leaves no bit out. The test
fails if the count of bits left out by SRAM read data differs from the
level's figure (240 in the shipped levels, 0 there), and ``make
check-scan-cones`` shows that without the constant 242 bits are left out
again (the 240 flops and ``mbist_fail``) and that a constant on a missing
port fails.

``make own-checks`` runs the test with 64 patterns on the level's final
netlist, with its three faults (Checks seen to fail). The same 64
patterns and their expected responses go into the views' STIL file. In run
50 the test took 14 to 22 s a level and passed with no mismatch on each
level. ``make check-scan-placed`` in CI writes the netlist of the 1.0 GHz
grade's placed database, whose chains placement has stitched, checks its
scan DEF and runs four patterns against ``rtl/``. The tree stage stitches
the chains again and rewrites their record, so this test reads the record
of a flow that stops after placement, as CI's does.

Fault simulator
~~~~~~~~~~~~~~~

No fault simulator or test pattern generator is installed, so
``scripts/fault_sim`` (C++17, built with ``g++ -O2``) grades the patterns,
and ``scripts/fault_grade.py`` runs it and writes the report. It reads the
netlist and the functions of the cells used from the level's Liberty files,
and lists stuck-at 0 and stuck-at 1 on every pin of every logic cell,
uncollapsed. The report also gives the classes of equivalent faults that
a collapse would keep, by two rules: an input stuck at a value that alone
forces the cell's output joins the output stuck at the forced value, and
the output driving a net with one load (not a port) joins that load's
input stuck at the same value. The SRAMs, spare cells, tie cells and
the cells without logic (fill, tap, decap) are left out and counted.

The capture model is one clock edge with ``scan_en`` at 0 and ``scan_in``
at 0: each chain flop takes its D input where the latched enable of every
clock gate on its clock path is 1, and holds otherwise. The good machine
is checked against the scan test's expected values on every pattern
(524,800 bits in the 1.0 GHz grade, no mismatch), and the first 64 patterns
are run again for a sample of faults with an event-driven simulation of the
whole faulty machine, which must agree. Faults that break the load or the
unload are found by tracing the chains and the ``scan_en`` and clock
networks in the netlist, and credited to the shift (R38). The remaining
undetected faults go to ``z3`` as one satisfiability query each on the
one-capture logic of the good and the faulty machine, with 10 s a query and
1,800 s in all: an unsatisfiable query makes the fault redundant, a
satisfiable one gives a pattern, and a query without an answer leaves the
fault not classified (R39). A found pattern is kept only if the simulation
detects the fault with it.

Held inputs become fixed sources for the simulator and the solver, and the
sensitivity of each gate is worked out under their values. A fault that
overrides a held value (a stuck-at on the ``test_mode`` tree or a bypass
select) lets SRAM read data through again, so detection is not counted at
the points that the data then reaches, and such a fault that the solver
cannot detect elsewhere stays not classified. A pattern file records the
constants it was made with, and the simulator, the STIL writer and the scan
test refuse one whose constants differ from the level's.

``make check-fault-sim`` (in CI) grades ``tests/cases/fault_sim/case.v``,
three scan flops, a clock gate and six gates, whose 82 faults were sorted by
hand in the case's notes (37 detected by capture, 40 credited to the shift, 3
redundant and 2 detectable only by a pattern the four do not hold), and
compares the simulator's list fault by fault; a copy of the hand count
with one fault in another class must fail. It also grades
``tests/cases/fault_sim/held.v``, an SRAM behind a bypass with two flops,
whose 54 faults were sorted by hand with the bypass select held (17
detected, 20 credited to the shift, 12 redundant and 5 not classified).
``make fault-grade-agreement``
puts ten faults of the grading into copies of the shipped netlist, one
each, and runs the scan test on each: it must fail on those detected by the
64 patterns and on those credited to the shift, and pass on the others. In
run 50 one of those runs, the fault on the scan-enable pin of
``cost_unit.code_gate``, took 1,303 s in the compact derivative and 923 s in
the wide-word derivative, against 21 to 92 s for every other run; the cause
was not analysed, and a run has 3,600 s before it counts as no verdict.

Checks seen to fail
-------------------

Every check that the project writes was run once on a bad input and failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Outcome
   * - testbench
     - a copy of the RTL without the quantizer's rounding; a flipped bit in
       a cost or residual; an X in a checked field; a missing case; a case
       for the other lane count
     - run fails with ``BENCH FAIL``
   * - testbench, review sections
     - each section run alone: a case made with 3 bits at fallback step 10;
       a case made with a sign-magnitude width rule; a case from a model
       that takes late beats; the lost-packet and errors sections on the
       RTL of commit b264636, which kept the old configuration
     - 18, 918, 963, 3,357 and 560 mismatches, ``BENCH FAIL``
   * - model self-checks
     - a wrong entry in the fallback table; 12 bits at fallback step 0; a
       sign-magnitude width; the old configuration rule
     - reports failed checks
   * - case generator, review sections
     - 12 bits at fallback step 0; a width rule that disagrees with the
       model's
     - stops with an error
   * - case generator
     - a block wrongly marked as producing output
     - stops with an error
   * - placed-design check (``flow/check_placed.tcl``)
     - constraints with a misspelt port; an SRAM moved onto another; a VDD
       pin disconnected; an off-grid macro; missing output delays
     - exit 1, naming the fault
   * - placed-design check, spare flops
     - the clock pin of a register that is not a spare tied low like a
       spare flop's (``make check-placed-fault``, in CI)
     - exit 1, 36 unclocked register pins against the 35 left out
   * - port-net hook (``flow/port_nets.tcl``)
     - the output ``md_valid`` without its buffer after the second global
       placement (``make check-port-nets-fault``, in CI)
     - stops, naming ``md_valid``
   * - floorplan check (``scripts/check_floorplan.py``)
     - a pin moved to the wrong edge; an SRAM turned from R0 to MY; a missing chain
       file; no start DEF; a top routing layer of M8; a chain file without
       ``cost_unit.sad[33]``, with the 35 spare flops left out by name
     - exit 1, naming the fault
   * - floorplan generator, compact outline (``flow/floorplan.py``)
     - its ``solve`` called by hand with a core of 1,776 sites, of 1,774
       sites, and with the release channels of 11.34 um
     - stops: the die of 98.064 x 157.140 um is outside the slot; the core
       is not the largest that fits; the corridor of 2.970 um is below 5.4 um
   * - spare share (``scripts/check_spares.py``)
     - a copy of the grade's plan with its pitch raised by half (``sparse_plan``
       in ``make check-spares-fault``): 22.5 um in the compact derivative
     - ``FAIL share``, 192 cells or 0.64% of 30,180 placed cells
   * - pin list rule (``make check-pin-lists``)
     - the compact list with ``md_valid`` moved by one track (``make
       check-pin-lists-fault``, in CI)
     - fails, the list differs from its generator's output
   * - view check, pin sheet
     - the compact pin sheet edited by hand; the sheet removed
     - ``make views`` fails, naming the sheet as out of date or missing
   * - broadcast report (``scripts/broadcast_report.tcl``)
     - the placed design before the step copies were split (55 registers
       above 32 loads)
     - exit 1, listing them
   * - equivalence of the placed netlist
     - one gate changed in a copy of the netlist
     - not equivalent, exit 1
   * - scan shift
     - chain 3's scan input at flop 500 tied to 0; a chain table with a
       wrong inversion count and a wrong length
     - 1,509 and 5,474 mismatches
   * - scan DEF check (``make check-scan-def-fault``)
     - a scan DEF with flops 10 and 11 of chain 1 swapped; one with flop
       100 of chain 2 left out
     - exit 1, naming the chain, the place and the flop
   * - STIL check (``scripts/scan_stil.py check``)
     - the protocol with chain 0's inversion flipped; the patterns with a
       load one bit short
     - exit 1, naming the chain or the load (``scan_check.rpt`` of each
       level's views)
   * - scan test (``make check-scan-test-fault``)
     - a scan DEF with two flops of a chain swapped; the netlist with the
       clock gate of ``cost_unit.difference`` given a functional enable of
       1; the netlist with one flop's scan-enable pin tied to 1, so that it
       captures its scan input
     - ``SCAN TEST FAIL`` with mismatches in each, on every level (run
       50)
   * - scan test, register pairing
     - the 1.0 GHz change's netlist with the base's register record alone,
       without the change's new lines (run 50)
     - ``unpaired flops: 3`` (the bit limit's and both limit stages' bit 1),
       ``SCAN TEST FAIL``
   * - scan test, function of another release
     - the 1.0 GHz change's netlist against release 1.3's RTL, with the 64
       patterns and with the 1,234 patterns of the grading that first
       detect a fault (run 50)
     - the 64 pass (R42); the 1,234 fail with 2 mismatches on
       ``cost_unit.yield[0]``
   * - fault simulator (``make check-fault-sim``)
     - the hand count with fault ``g_nor`` A stuck-at 0 moved from
       "pattern found" to "detected"
     - ``compare: FAIL, 1 faults differ``
   * - fault grading against the scan test (``make fault-grade-agreement``)
     - ten faults of the grading put into copies of the final netlist:
       three detected by the 64 patterns, three credited to the shift, one
       redundant, one SRAM-only, one with a found pattern, and that one
       again under the found patterns
     - the scan test fails on the six detected and shift faults and on the
       found one under the found patterns, and passes on the other three,
       as graded, on every level (run 50)
   * - level bench of the memory test derivative (``make
       check-wide-mbist-bench-fault``)
     - a copy of the generated bench with line 7 of the locked part changed
     - refused, naming line 7 and both texts
   * - level bench, SRAM faults
     - the nine fault runs with the plain SRAM model, which plants nothing
     - each fails at ``mbist_done``
   * - memory test bench (``make check-mbist-test-fault``)
     - a fault with good SRAMs expected; a fault in SRAM 1 with SRAM 0
       expected; a cycle count one short; an unknown fault kind; a malformed
       ``+sram_fault``
     - ``BENCH FAIL`` or a stop, each with its own message
   * - equivalence with the wide-word derivative (``make
       wide-mbist-equivalence-fault``)
     - the controller's reset state in RUN; the bypass select inverted
     - the idle proof fails at its first step; the design proof ends not
       equivalent at ``md_rgb_sample[0]``
   * - cone tracing with held inputs (``make check-scan-cones``)
     - the memory test derivative's final netlist with ``test_mode`` not
       held; a constant on a port that the netlist lacks
     - 242 bits left out by SRAM read data against 0 expected; stops,
       naming the port
   * - fault simulator, held case
     - ``held.v`` graded without its constant; with a constant on a missing
       port
     - the list differs from the hand count; stops, naming the port
   * - fault simulator, pattern constants
     - the memory test derivative's patterns graded without the constant;
       the wide-word derivative's netlist graded with ``test_mode`` held
     - stops: the pattern file holds constants that the grading does not;
       the netlist has no port ``test_mode``
   * - STIL check, held inputs
     - the memory test derivative's capture procedure with ``test_mode``
       at 0
     - exit 1, naming the held group and the level's value
   * - four-state reset
     - the RTL without the reset of the configuration-valid flag, or of the
       error flags; a netlist with an X on the D input of an error flop
     - unknown control outputs on 48, 60 and 60 cycles
   * - bank clock gating
     - the RTL with every bank gate held open; with the gate enabled by
       reads alone; with its test enable tied to 0 (the patches in
       ``tests/gating``, applied to a copy by ``make check-gating-faults``)
     - 7,944 edges in idle cycles with the testbench passing; 768 writes
       without an edge; 160 shift cycles without an edge; ``GATING FAIL``
   * - bank clock gating on the netlist
     - bank 1's gate enable tied to 1 in a copy of the final netlist (``make
       check-gating-netlist-fault``); an edit pattern that matches no cell
     - 3,522 bank edges against 1,536 expected, ``GATING FAIL``; 0 lines
       edited, expected 1, exit 1
   * - Vt mix
     - a DEF with four common LVT cells turned to SLVT
     - 43.4% SLVT, exit 1
   * - outline
     - a die 186.5 um high
     - aspect 4.86% off, exit 1
   * - broadcast loads, final
     - a database with 40 extra loads moved onto ``rate_port.step_east[0]``
     - 44 loads, exit 1
   * - broadcast loads, upper step copy (``make check-broadcast-fault``, in
       the own checks and in CI)
     - the checked database with 33 NAND2 inputs planted on
       ``fallback_path.lanes[0].unit.step_upper_l4[0]``
     - 43 or 44 loads, exit 1, the register named
   * - views check (``scripts/check_views.py``)
     - a fast model without ``src_valid``; the slow model given as the
       fast one; models written in one session with both corners loaded; a
       LEF of the wrong height, or with ``md_sop`` as an input
     - exit 1, naming the fault
   * - trial top report (``integration/trial_report.py``)
     - an SS model without ``md_error[2]``; a routed top with
       ``right_eye/rc_step[2]`` disconnected; a grid without the macro grid;
       a hold uncertainty of 60 ps; a global routing log with overflow; a
       missing timing result
     - exit 1, naming the fault
   * - pin list (``scripts/pin_placement.py``, ``flow/pins_keep.tcl``)
     - a DEF with an unknown keyword in a pin; a list without
       ``scan_out[3]``; a list line with five fields
     - line not understood, exit 1; 808 pins kept of 809 signal ports; line
       not understood
   * - power by group (``scripts/power_table.py``)
     - the sign-off's instance table cut to 60,000 lines
     - instances add up to 2.231 mW, which the total does not explain,
       exit 1
   * - worst setup paths (``scripts/worst_paths.py``)
     - the final setup report cut after 3,000 bytes; a sign-off report, whose
       expanded port paths it did not yet read; a sign-off report of five
       paths where ten are asked for
     - the last path has no slack, exit 1; a path from ``src_data[83]``
       lacks a clock arrival, exit 1; holds 5 paths, not 10, exit 1
   * - stage timing and other layouts (``flow/report_paths.tcl``)
     - a risk pattern that matches no cell (the database's escaped names);
       ``make paths-of`` without a layout
     - no cell matches the risk, exit 1; asks for ``OTHER_RESULTS``, exit 1
   * - tree check (``flow/check_trees.tcl``)
     - an SRAM clock pin moved onto the root net; the floorplan database
     - 59.5 ps off the mean arrival; ``scan_en`` on 8,104 pins of one net
   * - spare cells
     - a spare whose output drives a net; group g17 taken out; a spare input
       left untied; an unreadable DEF line; an unreadable plan line (``make
       check-spares-fault``)
     - ``FAIL unloaded``, ``FAIL groups``, ``FAIL tied``, and exit 1 naming
       the line
   * - spares by stage
     - one spare buffer taken out of the tree's DEF (``make
       check-spare-counts-fault``)
     - ``FAIL`` naming the stage
   * - metal-only stage
     - patches naming a missing cell, a cell that is not a spare, a missing
       pin, a clock leaf of another gate, a data net as clock, and an
       unreadable line; a final DEF with a moved spare (``make
       eco-metal-faults``)
     - stops naming the patch line and the fault; the DEF comparison fails
   * - equivalence of a metal-only change
     - the rehearsal with a NOR2 in place of the NAND2 (``make
       rehearsal-fault``)
     - not equivalent, exit 1
   * - testbench, mode header boundary
     - ``header_arith`` on the RTL of release 1.3 (``make
       mode-header-boundary``)
     - 3,324 mismatches on midpoint costs and yield flags, 1,968 of them in
       the boundary section, ``BENCH FAIL`` (run 36)
   * - mode header cases (``make check-mode-header-cases``)
     - a copy with one digit of ``header_arith.exp`` altered; a copy without
       ``header_random.stim`` and with ``bank.exp`` changed
     - ``header_arith.exp(differs)``; ``header_random.stim(missing)
       bank.exp(changed)``, exit 1
   * - metal-only stage, ``new`` and ``connect`` lines
     - patches with a new register clocked from another gate's leaf than the
       gate named, under the name of an existing register, and stitched
       after a cell in no scan chain; a ``connect`` line on an output pin; a
       cell both freed and connected (``make eco-metal-faults``)
     - stops naming the patch line and the fault (run 36)
   * - spare cells after a metal-only change
     - a planted change with a new register and its own patch
       (``tests/cases/spares/plant_eco.py``, in ``make check-spares-fault``),
       then with a spare used that the patch does not name, with a freed
       cell off its tie net, and with the new register missing
     - the planted change passes; ``FAIL tied: spare_g30_nand2_2 A is on
       _09552_, not spare_g30_tie_net``; ``FAIL freed: _28373_ A is on
       _09552_, not spare_g30_tie_net``; ``FAIL used: plant_eco_q_reg
       missing``, naming the patch line that builds it (runs 36 and 37, on
       the base and on the changed layout)
   * - spares after a metal-only change, by count
     - the planted change counted without its patch; the planted change
       with a spare buffer taken out (``make check-spare-counts-eco-fault``)
     - one spare fewer than expected in each, ``FAIL`` (runs 36 and 37, on
       the base and on the changed layout)
   * - equivalence of the mode header change
     - the change's final netlist against the RTL of release 1.3 (``make
       mode-header-equivalence-fault``)
     - not proved, exit 1 (runs 36 and 37)
   * - SRAM master in the constraints (``constraints/*.sdc``,
       ``integration/constraints.sdc``)
     - ``SRAM_MASTER`` naming a cell that is not loaded, in the placed check,
       in a copy of the compact sign-off configuration, in a view session and
       in the trial top's flat timing; the wide master on the compact layout
     - stops with "no library cell ... is loaded", SIGNOFF FAIL on the
       constraints, exit 1
   * - floorplan and outline checks, SRAM master
     - the configuration and the floorplan naming different masters; a
       floorplan naming a master with no LEF; a floorplan planning two SRAMs
       on a layout with four
     - exit 1, naming the disagreement or ``4 fakeram_256x128 in the layout,
       2 planned``
   * - power table (``scripts/power_table.py``)
     - the wide configuration on the compact results; ``macro_mw`` of 3.0 for
       ``fakeram_256x128``; no configuration
     - exit 1, naming the unknown cell or the SRAM power that does not add up
   * - two-bank gating bench
     - the wide RTL with every bank gate held open, with the gate enabled by
       reads alone, with its test enable tied to 0, with the blocked write
       dropped, and with the blocked write landing a cycle late on the
       ``bank`` and the ``rows`` case (``make DERIVATIVE=wide
       check-gating-faults``); bank 1's gate held open in the netlist (``make
       DERIVATIVE=wide check-gating-netlist-fault``)
     - ``GATING FAIL``, naming the idle clock edge, the write without an
       edge, the missing edge in shift or the blocked write that does not
       land. The late write passes the functional bench and fails only the
       row write check, and on the ``rows`` case also the rule that a write
       waits on bank 0.
   * - SRAM write fault of the derivative
     - ``tests/faults/sram_or_write_wide.patch`` on the 256x256 model
     - the derivative's bench fails (sign-off's faults check, run 47)
