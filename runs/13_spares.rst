Runs 31 to 34: spare cells and the metal-only rehearsal
=======================================================

Release 1.3 puts 420 spare cells into the base layers of both grades and
shows on a rehearsal that a change of the wiring alone can be built, timed
and signed off against a frozen base. The function, RTL, outline, signal
pins, latencies and block rate are those of release 1.2.

Plan
----

The specification's section Spare cells gives the plan and its reasons. Each
of the 35 groups holds a scan flop, an XOR2, two inverters, an AOI22, an
OAI22, two NAND2, two NOR2, a buffer and a tie cell, all LVT, on an 18 um grid
(6 by 5 over the logic region, 1 by 5 in the corridor) that keeps out of the
SRAM pin channels. Every input is tied low and every output is open. The
spares are inserted after the first global placement (``flow/spares.tcl``,
from ``flow/spare_plan.txt``), fixed and dont_touch, so that placement, the
tree and repair work around them and every later build carries them. Both
grades closed again with them, so the spares were never inserted into a
routed layout instead. The scan stitching and the clean-up after the tree
skip them by name.

Insertion
---------

Run 31 built the 1.0 GHz grade with the spares at commit 1e808c2 and passed
the whole sign-off. Run 32 built the 1.2 GHz grade at the same commit, and its
sign-off failed one item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 108 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

``rst_n`` starts the grade's worst path, to ``source_port.config_gate``.
Timing-driven placement had replaced its port buffer by an inverter, and the
repair after the tree then hung a new buffer and an AND2 on the port's net
beside a new port buffer. From commit 0c82d1a, ``flow/port_nets.tcl`` runs
after the second global placement. It buffers again any input that lost its
buffer (here ``rst_n`` alone), and makes every net between a port and its
buffer dont_touch, so that later repair works behind the buffer.

The same commit ends the hold gap between the post-route ECO and the final
report that release 1.2 left open (run 28). The port budgets are input and
output delays referred to the register nearest the mean clock arrival. The
ECO read the layout constraints before any parasitics, so it chose the
reference register on clock latencies without wires. In run 28 that register
lay 4.1 ps from the mean at FF once extracted, while the final report reads
the constraints written after the tree, whose register lay 0.5 ps from it.
The launch of every input-port path therefore moved by 3.2 ps, and every
other term agreed within 0.02 ps:

.. list-table:: ``rc_step[3]`` to ``rate_port.step_east[3]``, hold at FF, run 28, in ps
   :header-rows: 1

   * - Term
     - ECO
     - Final report
   * - reference register
     - ``input_buffer.slots[2].slot_q[110]``
     - ``input_buffer.slots[0].slot_q[102]``
   * - launch clock
     - 119.447
     - 116.218
   * - data path
     - 36.382
     - 36.401
   * - capture clock
     - 129.753
     - 129.769
   * - slack
     - 10.102
     - 6.870

Extraction, fill and the way the parasitics are read were ruled out, each by
a session that changed that alone. ``flow/eco.tcl`` now reads the constraints
written after global route, as the final report reads its copy. In run 33
the ECO's figures after its repair equal the final report's within 0.2 ps in
both grades (hold at FF 10.1 against 10.2 ps and 11.7 against 11.7 ps, setup at
SS 74.0 and 26.8 against 74.0 and 26.6 ps). Sign-off still chooses its own
reference register. A session that chose it as sign-off does, on run 28's
layout, read 0.4 ps less hold on the port paths than the final report. With this
fix and the port-net hook together, the 1.0 GHz grade's hold at FF in
sign-off rose from +9.2 ps (run 31) to +10.0 ps (run 33).

Run 33 rebuilt both grades at commit 0c82d1a and passed the whole sign-off
and the own checks on each. Its figures are the release's, against release
1.2 (runs 20 and 27):

.. list-table:: Cost of the spares (sign-off figures; SRAM-based ones are estimates)
   :header-rows: 1

   * - Figure
     - 1.0 GHz, run 20
     - 1.0 GHz, run 33
     - 1.2 GHz, run 27
     - 1.2 GHz, run 33
   * - setup at SS, TNS
     - +68.0 ps, 0
     - +79.6 ps, 0
     - +29.2 ps, 0
     - +26.7 ps, 0
   * - hold at FF
     - +9.3 ps
     - +10.0 ps
     - +10.3 ps
     - +11.3 ps
   * - hold buffers
     - 3,093
     - 2,854
     - 2,773
     - 2,725
   * - placed cells, spares included
     - 30,301
     - 30,371
     - 30,726
     - 31,129
   * - utilization, routed
     - 56.38%
     - 56.56%
     - 56.68%
     - 56.88%
   * - wire length, vias
     - 190,410 um, 275,346
     - 188,489 um, 273,596
     - 189,985 um, 275,332
     - 189,525 um, 276,351
   * - global route overflow, last
     - 1 track, no edge short
     - 1 track, no edge short
     - 1 track, no edge short
     - 1 track, no edge short
   * - leakage at TT
     - 0.558 mW
     - 0.559 mW
     - 0.577 mW
     - 0.575 mW
   * - power at TT
     - 27.28 mW
     - 27.29 mW
     - 31.43 mW
     - 31.36 mW
   * - spare cells' power
     - none
     - 0.4 uW, all leakage
     - none
     - 0.4 uW, all leakage
   * - SLVT, own check
     - 2.88%
     - 1.72%
     - 7.56%
     - 7.49%
   * - clock latency, skew, port skew at SS
     - 219.2, 22.4, 13.8 ps
     - 220.2, 16.2, 9.1 ps
     - 214.7, 28.0, 14.1 ps
     - 225.0, 27.7, 16.2 ps
   * - IR drop, worst rail
     - 0.63%
     - 0.67%
     - 0.89%
     - 0.68%

The spares take 0.2 points of utilization and no measurable power. Setup and
hold moved by a few ps either way, as between two placements of one netlist.
In the 1.0 GHz grade the worst path now runs from ``sequencer.group[6]`` to a
YCoCg magnitude register, where release 1.2's ran between two cost-unit
registers. In the 1.2 GHz grade it still runs from ``rst_n`` to
``source_port.config_gate``, 2.5 ps shorter of slack than in release 1.2,
behind its restored port buffer. Its
insertion delay at SS rose by 10 ps, so the pin sheets of both grades were
written again. Their pins are unchanged, and both grades' LEF files are the
same text as release 1.2's.

The own checks on both grades include the spare checks. In the 1.0 GHz grade
(the 1.2 GHz grade's figures differ by at most 0.15 um):

.. code-block:: text

   PASS groups: 35 groups of 12 cells on a grid of 35 points, 420 cells, each group within 0.66 um of its grid point
   PASS placed: 420 cells placed and fixed
   PASS tied: every spare input on its group's tie net, 35 routed tie nets driven by their TIELOx1_ASAP7_75t_L and carrying nothing else
   PASS unloaded: every spare output on no net or alone on its net
   35 groups, 29,542 logic cells held to 15 um, 409 more in the SRAM pin channels counted apart (the farthest 84.27 um from a spare of one kind)
   PASS distance: every logic cell outside the channels within 12.96 um of a spare of each kind, bound 15 um

   stage       groups  aoi22    buf    inv  nand2   nor2  oai22   sdfh    tie   xor2   total
   3_place         35     35     35     70     70     70     35     35     35     35     420
   4_cts           35     35     35     70     70     70     35     35     35     35     420
   6_final         35     35     35     70     70     70     35     35     35     35     420

The chains keep 980 flops each, and the 35 spare flops are in none. The
placed-design check in CI leaves out the 35 tied clock pins of the spare
flops by name and still fails on a tied register that is not a spare
(``make check-placed-fault``).

``spares.png`` shows the groups over the placement of run 33 by unit. Five
groups (g00, g01, g06, g07 and g24) stand in the free area at the south-west
of the logic region, where the placer put no logic, because the grid is fixed
before placement. They cost 60 cells of leakage and serve a later change near
the source port.

Rehearsal
---------

``eco/rehearsal.patch`` changes the 1.0 GHz grade's layout of run 33 in
metal alone and keeps the function. It moves ``predictor.mean_q[5]`` (305 ps
of setup at SS) and its D cone, an OAI21 (``_31366_``) into an AND2
(``_31368_``), onto group g19, 11.7 um from the nearest cell of the cone. The
OAI21 becomes the group's OAI22 with both B pins on one net, the AND2 a NAND2
and an inverter, and the register the group's scan flop, clocked from a leaf
of its own gate ``predictor.mean_gate.icg`` and taking its place in chain 6.
The freed cells are tied to ``spare_g25_tie_net``, the nearest group's. The
register and its spare flop exchange names, because sign-off pairs registers
by name. ``make rehearsal-signoff`` rebuilt it from the base and signed it off
(run 34, at commit 281dd34).

.. code-block:: text

   cells: 0 added, 0 removed, 0 resized, 0 moved
   nets: 13 rerouted, 3 of them new, 2 removed without pins (_12775_, _12777_)
   routing: 0 violations, 0 nets breaking antenna rules, 0 unrouted nets, 0 nets without exactly one driver
   clock from gate predictor.mean_gate.icg, arrival at SS 241.3 ps before and 243.1 ps after

   SIGNOFF PASS dunoon_mpp_rehearsal: 30 passed; not applicable: antenna, rebuilt, levels, record
   frozen: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 2, nets_rerouted 15

The frozen check keeps the base layers, pins and outline against the base's
final DEF, and its base layers item (the same cells in the same places, fill
included) passes. Its ``cells_moved`` counts by name, so the two exchanged
names read as two moved cells. The stage counts 13 rerouted nets and 2
removed, and the frozen check 15 rerouted. Four of the stage's 13 kept their
pins: three neighbouring signal nets and one clock net, which the router
rerouted on its own. The sign-off's equiv, rtl and
gatesim checks pass on the netlist with the moved register, the own scan
shift and equivalence proof pass on it, and the same change with a NOR2 in
place of the NAND2 fails the proof (``make rehearsal-fault``). The whole
design's figures equal the base's: setup +79.6 ps, hold +10.0 ps, 27.29 mW.
The rtl check rests 4 of 24,677 compare points on random cycles, as it does
for the base.

.. list-table:: Touched paths, before and after, from the stage and from sign-off, in ps
   :header-rows: 1

   * - Path
     - Setup at SS, stage
     - Setup at SS, sign-off
     - Hold at FF, stage
     - Hold at FF, sign-off
   * - to ``mean_q[5]/D``
     - 304.9 to 217.0
     - 311.5 to 229.8
     - 53.3 to 59.6
     - 52.5 to 66.6
   * - through ``mean_q[5]/QN``
     - 562.1 to 547.6
     - 565.5 to 551.5
     - 20.8 to 26.5
     - 20.5 to 26.0
   * - to ``mean_q[5]/SI``
     - 878.0 to 866.9
     - 878.7 to 868.7
     - 13.7 to 17.7
     - 13.4 to 17.0
   * - through the OAI22's B pins
     - 244.3
     - 272.6
     - 59.6
     - 66.6

Hold on the scan paths agrees within 0.7 ps. On the data path the stage reads
3 to 28 ps less slack than sign-off, and term by term the whole difference
lies in the cell delays. The clocks, reconvergence pessimism, check times and
wire delays agree within 0.4 ps. Two causes were each isolated by a session
that changed only that:

- The router's extraction gives 11.2% more wire capacitance than the sign-off's
  (29,357 against 26,402 fF over the design, median per net 16% more), and
  the cell delays follow the load. Via resistances are equal in both. This is
  worth 6.6 ps of setup at ``mean_q[5]/D`` before the change and 12.7 ps
  after it, where the new wires are long.
- The router's timer takes two inputs of one gate on one net as switching
  together, and the sign-off's timer takes them one at a time. The OAI22's
  two B pins on one net are worth 15.7 ps of setup through them and 8.5 ps
  of hold at ``mean_q[5]/D`` at FF.

With the sign-off's parasitics and one input at a time, the router's timing
session agrees with sign-off within 0.11 ps on every touched pin. Both causes
make the stage, like the flow's final report, read less slack than sign-off,
so the stage's figures are safe to close a change on, and sign-off remains
the figure of record. They were left as they are, because the flow would
otherwise need another tool's extraction for a step that the router does not
fail at. Leaving the OAI22's second B pin on the tie net instead gave 259.5
ps of setup at ``mean_q[5]/D`` in a trial timed outside sign-off, but the two
timers then differed in the OAI22's output slew at FF (12.3 against 6.0 ps),
which was not explained, and the rehearsal keeps both pins joined.

What was not run
----------------

The rehearsal was not tried on the 1.2 GHz grade, and no second change was
made on top of the first. The stage reports slack but repairs nothing. A new
register built on a spare flop keeps the spare's name, which sign-off's equiv
and rtl checks cannot pair with the RTL, and the patch has no line to rename
it.
