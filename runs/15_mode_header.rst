Runs 36 and 37: the mode header change in metal
===============================================

Release 1.4 makes a midpoint path yield when its rate plus the coder's 2-bit
mode header exceeds the bit limit. It is made as a metal-only change on the
routed layouts of release 1.3: run 36 on the 1.0 GHz grade and run 37 on the
1.2 GHz grade, whose final stage runs and whole sign-offs used the patches
and configurations of commit 15a97c2. The base layers, pins and outline are
release 1.3's, and each grade's base rebuilds byte for byte (``make
mode-header`` checks the hashes of its final DEF and GDS after making it
again).

Cones and registers
-------------------

Synthesis of the patched copy (``make mode-header``, ``cones.rpt`` in
``build/mode_header/synth*``) differs from the base's synthesis in three
registers and in the two yield cones:

.. code-block:: text

   registers: 7840 in build/flow/synth/netlist.v, 7843 in build/mode_header/synth/netlist.v
   only in the base: none
   only in the changed netlist: cost_unit.limit_first[1]$_DFF_P_, cost_unit.limit_second[1]$_DFF_P_, source_port.bit_limit[1]$_DFF_P_
   cost_unit.yield[0]$_DFF_P_ in the base: 14 cells (3 AO32x1, 7 INVx1, 1 OA22x2, 1 OA331x1, 1 OA332x1, 1 OA33x2)
   cost_unit.yield[0]$_DFF_P_ in the changed: 15 cells (3 AO32x1, 7 INVx1, 1 OA21x2, 2 OA332x1, 1 OA33x2, 1 OR3x1)

The base cones read bits 9 to 2 of ``limit_second``. The old rule never read
bits 1 and 0, so synthesis had removed them in ``source_port.bit_limit``,
``cost_unit.limit_first`` and ``cost_unit.limit_second``, and no patch of
the comparators alone could express the change. In both grades each base
cone takes ``limit[3:0] < 12`` as the OR of the inverted bits 3 and 2 on
three pins of an OA331 (``_40269_`` and ``_40282_`` in the 1.0 GHz grade,
``_41129_`` and ``_41143_`` in the 1.2 GHz grade). The new rule needs
``limit[3:0] < 14``, the same OR with the inverted bit 1 added. The patch
keeps both cones and feeds the pin of inverted bit 2 with a NOR2 and an
inverter of inverted bits 2 and 1, rather than rebuilding the 15 cells of
the new synthesis on spares. Bit 1 comes back as three registers on spare
flops with the names that synthesis gives them, each with an inverter after
it where the next stage needs the true bit. No gate of the base became dead.

.. list-table:: Spares used (``eco/README.rst`` gives the reasons)
   :header-rows: 1

   * - Function
     - 1.0 GHz grade
     - 1.2 GHz grade
   * - ``source_port.bit_limit[1]`` and its inverter
     - g18, 5.8 um from ``bit_limit[7]``
     - g18, 2.3 um from ``bit_limit[5]``
   * - ``cost_unit.limit_first[1]`` and its inverter
     - g19, 2.1 um from ``limit_first[9]``
     - g19, 1.5 um from ``limit_first[3]``
   * - ``cost_unit.limit_second[1]``
     - g20, 1.9 um from ``limit_second[3]``
     - g20, 0.7 um from ``limit_second[3]``
   * - NOR2 and inverter of inverted bits 2 and 1
     - g22, 1.8 to 2.7 um from the comparators
     - g20, 2.4 um from ``limit_second[2]``

Attempts
--------

Each stage run took under half a minute on 4 threads, so the register's place
in its scan chain and the group of the OR were chosen from the stage's hold
figures at FF:

.. list-table::
   :header-rows: 1

   * - Grade
     - Patch
     - Worst hold at FF
   * - 1.0 GHz
     - ``limit_second[1]`` after ``limit_second[3]`` (next
       ``ycocg_path.lanes[3].unit.pred_l5[4]``), OR in g20
     - -5.0 ps at ``pred_l5[4]/SI``, fed by the new flop 4 um away
   * - 1.0 GHz
     - after ``limit_second[2]``, OR in g20
     - +5.2 ps at ``magnitude_l3[7]/SI``
   * - 1.0 GHz
     - after ``lambda_midpoint_second[2]`` (next ``limit_second[3]``), OR in
       g20
     - +14.8 ps on the touched pins, but +6.6 ps for the whole design, at
       ``magnitude_l3[7]/SI``: with the comparators' loads moved to the OR,
       inverted bit 2 lost its 40 um wire, which had carried the hold of
       that scan path
   * - 1.0 GHz
     - the same, OR in g22 beside the comparators (the patch)
     - +10.2 ps for the whole design, as the base
   * - 1.2 GHz
     - new flops after registers of other gates (``lambda_table[167]``,
       ``pixel_mid[19]``, ``ycocg_q[10]``), OR in g20
     - +3.6 ps at ``limit_second[1]/SI``
   * - 1.2 GHz
     - after other neighbours of the same groups, three tries
     - +4.4 to +5.8 ps
   * - 1.2 GHz
     - ``limit_first[1]`` after ``limit_first[2]``, ``limit_second[1]`` after
       ``limit_second[2]``
     - +9.4 ps at ``slot_q[47]/SI`` after ``bit_limit[1]``
   * - 1.2 GHz
     - ``bit_limit[1]`` after ``bit_limit[2]`` too (the patch)
     - +11.7 ps for the whole design, as the base

A new flop stitched between registers of its own bus and gate keeps the
shortest scan hops away from registers whose clock arrives later. The first
1.0 GHz sign-off of run 36 failed only its record check, because
``runs/signoff.csv`` had no rows for the new configuration. The goals on the
frozen figures were then added, and both grades' sign-offs ran again with
``--record`` and passed.

Stage
-----

The stage added, removed, resized and moved no cell, routed the touched nets
without a violation in five passes of the detailed router, and left no
antenna violation, unrouted net or net without one driver:

.. code-block:: text

   cells: 0 added, 0 removed, 0 resized, 0 moved
   nets: 22 rerouted, 7 of them new, 0 removed without pins ()
   routing: 0 violations, 0 nets breaking antenna rules, 0 unrouted nets, 0 nets without exactly one driver
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   eco_compare: connections and signal wires alone changed

That is the 1.0 GHz grade; the 1.2 GHz grade rerouted 20 nets. The stage's
whole-design figures before and after, in ps:

.. list-table::
   :header-rows: 1

   * - Grade
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - 1.0 GHz
     - 74.0 to 74.0
     - 29.7 to 29.7
     - 238.5 to 238.5
     - 10.2 to 10.2
   * - 1.2 GHz
     - 26.6 to 26.7
     - 31.0 to 31.0
     - 119.8 to 119.8
     - 11.7 to 11.7

On the comparators the rewired pin lost 24.6 ps of setup at SS in the 1.0
GHz grade (``_40269_/B2``, 688.0 to 662.3 ps) and gained 4.1 ps in the 1.2
GHz grade (``_41129_/B2``, 485.4 to 489.5 ps). The comparators' outputs kept
their slack within 0.1 ps in both grades. The stage's report lists every
touched pin before and after at SS and FF.

Sign-off
--------

Both whole sign-offs passed with the goals on the frozen figures:

.. code-block:: text

   SIGNOFF PASS dunoon_mpp_mode_header: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS dunoon_mpp_1g2_mode_header: 30 passed; not applicable: antenna, rebuilt, levels, record
   pass frozen: base_layers 0 changes, pins 0 changes, outline 0 changes
   pass goals: cells_added 3 (at most 3), cells_removed 3 (at most 3), cells_resized 0 (at most 0),
               cells_moved 0 (at most 0), nets_rerouted 23 (at most 24)

The 1.2 GHz grade rerouted 20 nets (at most 22). The three spare flops that
``new`` lines rename count once as removed and once as added, because the
frozen check pairs cells by name. The 1.0 GHz grade's 23rd net, ``_01486_``,
has no changed pin: the detailed router rerouted it beside the new wires.

.. list-table:: Sign-off figures, release 1.3 (run 33) to 1.4 (runs 36 and 37); SRAM-based ones are estimates
   :header-rows: 1

   * - Figure
     - 1.0 GHz
     - 1.2 GHz
   * - setup at SS, TNS
     - +79.6 to +79.5 ps, 0
     - +26.7 to +26.7 ps, 0
   * - hold at FF
     - +10.0 to +10.0 ps
     - +11.3 to +11.3 ps
   * - scan shift setup at SS
     - +5.59 ns
     - +5.61 ns
   * - power at TT
     - 27.29 to 27.29 mW
     - 31.36 to 31.36 mW
   * - IR drop, worst rail
     - 0.67%
     - 0.68%
   * - utilization, routed
     - 56.56%
     - 56.88%
   * - wire length
     - 188,489 to 188,609 um
     - 189,525 to 189,640 um
   * - rtl, points on random cycles
     - 4 of 24,686
     - none of 24,686
   * - equiv
     - 7,847 of 7,847 registers
     - 7,847 of 7,847 registers

The own checks passed on both changed layouts (``make mode-header-checks``),
and the proof against the unpatched RTL failed as it must. After the change
every logic cell outside the SRAM pin channels lies within 12.96 um of a free
spare of every kind but the scan flop, and within 19.76 um (1.0 GHz) and
19.73 um (1.2 GHz) of a free scan flop, with 913 and 985 cells beyond 15 um.

Stage against sign-off
----------------------

On the touched endpoints the stage and sign-off agree closely (sign-off's
per-endpoint slacks of its func mode at SS and FF, in ps):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup at SS, stage and sign-off
     - Hold at FF, stage and sign-off
   * - 1.0 GHz ``bit_limit[1]/D``
     - 358.7, 357.6
     - 32.7, 31.3
   * - 1.0 GHz ``limit_first[1]/D``
     - 829.3, 829.9
     - 16.5, 16.2
   * - 1.0 GHz ``limit_second[1]/D``
     - 826.6, 827.6
     - 25.2, 24.9
   * - 1.0 GHz scan inputs of and after the new flops (6)
     - within 2.6
     - within 0.9
   * - 1.2 GHz ``bit_limit[1]/D``
     - 199.4, 200.7
     - 29.1, 30.0
   * - 1.2 GHz ``limit_first[6]/D``
     - 643.5, 649.8
     - 24.8, 22.6
   * - 1.2 GHz scan inputs of and after the new flops (6)
     - within 2.1
     - within 0.7

Setup agrees within 6.3 ps and hold within 2.2 ps on every touched endpoint.
Unlike the rehearsal's joined OAI22 inputs, the change's gates have one net
on each pin, and its paths are short, so the router's extra wire capacitance
moves little. On one endpoint (``limit_first[6]/D`` in the 1.2 GHz grade) the
stage reads 2.2 ps more hold than sign-off. The yield registers' endpoints
keep 628 ps (1.0 GHz) and 440 ps (1.2 GHz) of setup at SS in sign-off.

What was not run
----------------

No ATPG was run on the new registers. Scan shift through them is simulated,
but capture is not, as for the base. The rtl check of the 1.0 GHz grade
rests 4 compare points (``cost_unit.group_sad`` bits) on random cycles, as
for the base. The own proof is full in both grades. A second change on top
of this one was not tried.
