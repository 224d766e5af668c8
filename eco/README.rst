Metal-only changes
==================

A metal-only change keeps every cell of a routed layout where it is, fill
included, and makes a logic change by wiring spare cells alone. The spares
stand in 35 groups on an 18 um grid over the standard-cell area, each with
the cells below and a tie cell (``TIELOx1``) whose net ``spare_gNN_tie_net``
holds every spare input low. Spare outputs are open, and spares and tie nets
are fixed and dont_touch.

.. list-table:: Cells of a group
   :header-rows: 1

   * - Instance
     - Cell
     - Pins
   * - ``spare_gNN_sdfh_1``
     - ``SDFHx1``
     - CLK, D, SE, SI, QN
   * - ``spare_gNN_xor2_1``
     - ``XOR2x1``
     - A, B, Y
   * - ``spare_gNN_inv_1``, ``_2``
     - ``INVx2``
     - A, Y
   * - ``spare_gNN_aoi22_1``
     - ``AOI22x1``
     - A1, A2, B1, B2, Y
   * - ``spare_gNN_oai22_1``
     - ``OAI22x1``
     - A1, A2, B1, B2, Y
   * - ``spare_gNN_nand2_1``, ``_2``
     - ``NAND2x1``
     - A, B, Y
   * - ``spare_gNN_nor2_1``, ``_2``
     - ``NOR2x1``
     - A, B, Y
   * - ``spare_gNN_buf_1``
     - ``BUFx2``
     - A, Y

An AOI21 or OAI21 is an AOI22 or OAI22 with both B pins on one net, and an
AND2 or OR2 is a NAND2 or NOR2 followed by an inverter.

Patch
-----

A patch is a text file of lines, one change a line, and ``#`` starts a
comment. Names are written as in the netlist, without escapes.

.. list-table::
   :header-rows: 1

   * - Line
     - Change
   * - ``free CELL TIE_NET``
     - The cell of the layout leaves all its nets, and its inputs join the
       tie net of a spare group, normally the group nearest to it.
   * - ``spare SPARE PIN=NET ...``
     - The spare takes a function. Each listed pin leaves the tie net and
       joins the net. Pins not listed stay tied or open.
   * - ``move REGISTER SPARE_FLOP D=NET [CLK=NET]``
     - The spare flop takes the register's place. Its SE, SI and QN join the
       register's nets, so it takes the register's place in its scan chain,
       and CLK joins the register's clock net unless another leaf is given.
       The register must be freed as well. The two cells then exchange
       names.
   * - ``new REGISTER SPARE_FLOP D=NET QN=NET CLK=NET GATE=GATE AFTER=FLOP``
     - The spare flop becomes a register that the layout did not have, and
       takes the name REGISTER, which must be the name that synthesis gives
       it. CLK must be a leaf of the clock gate GATE. The flop joins the
       scan chain after FLOP: its SI and SE join FLOP's QN and SE nets, and
       the flop that followed FLOP takes its SI from the new QN net.
   * - ``connect CELL PIN=NET ...``
     - Input pins of a cell of the layout leave their nets and join the
       given ones. The cell must be neither a spare nor freed.

A net is named in one of three forms. The first is preferred, because it
holds when the nets of a layout are renamed.

.. list-table::
   :header-rows: 1

   * - Form
     - Net
   * - ``CELL/PIN``
     - the net on that pin in the base layout, before any line of the patch
   * - ``net:NAME``
     - an existing net by name
   * - ``new:NAME``
     - a net that the patch makes, which must not exist yet and must get
       exactly one driver

The stage refuses a patch, naming the file and line, where a line is not in
one of these forms, a cell, pin or net does not exist, a ``spare`` or
``move`` names a cell that is not a spare or a spare already in use, a pin
is connected twice, a net would get two drivers or none, or a freed cell is
a spare. The clock of a moved register is traced from its leaf net through
buffers and inverters to the first clock gate or the clock port, and the
spare flop's clock net must reach the same one. A spare flop given a
function on a ``spare`` line must have its clock on a net that reaches a
clock gate or the port. A new register's clock must reach the gate that its
line names, no cell may have its name yet, and FLOP must have a successor in
the chain table. A ``connect`` line takes data inputs alone, and refuses a
freed cell. The patches in ``tests/cases/eco`` each break one
rule, and ``make eco-metal-faults`` shows that the stage stops on each with
its message, and that the comparison of the final DEFs fails on a moved
cell.

The names are exchanged because sign-off pairs the registers of the layout
with those of the synthesized netlist and the RTL by name. Otherwise its
equivalence check fails on the moved register and on the registers that it
feeds, because the freed cell keeps the register's name with its inputs
tied. After the exchange the register's name stands in the same place of
its chain, so the chain table is unchanged, and the name
``spare_gNN_sdfh_1`` marks a free flop at the register's former place, tied
to the freed cells' tie net, which a later patch can use as a spare. Note
that sign-off's frozen check counts the two cells in its ``cells_moved``
figure, which goes by name, while its ``base_layers`` item, which compares
cells and places, passes.

Stage
-----

``make eco-metal PATCH=eco/NAME.patch`` applies the patch to the grade's
final database (``ECO_BASE``, the results folder of the grade unless given)
and builds a flow variant ``NAME`` in ``build/eco_NAME`` (``ECO_HOME``). The
base is read and never rebuilt. In one session of the router the stage

1. clears dont_touch on the spares and tie nets that the patch uses, makes
   the connections, exchanges the names of each moved register and its
   spare flop, gives each new register its name, and sets dont_touch again,
2. removes the wires of every net whose pins changed, and the nets left
   without pins,
3. routes those nets again between ``global_route -start_incremental`` and
   ``-end_incremental``, then with ``detailed_route``,
4. stops if any cell was added, removed, resized or moved, or if a routing
   violation, an unrouted net or a net without exactly one driver is left,
5. extracts the layout and times it at SS and FF, and
6. writes ``6_1_fill.odb`` and the scan chain table, in which each new
   register follows the flop that feeds its SI.

The flow's own final steps then write ``6_final.odb``, ``.def``, ``.v``,
``.spef`` and ``.sdc`` with the final report hooks, and the GDS.
``eco_metal.rpt`` in the variant's report folder gives the spares used, the
freed cells, the rerouted nets, the worst setup and hold slack at SS and FF
through every touched pin before and after, the whole design's slack, and a
comparison of both final DEFs, which fails if a cell or a supply net
changed or a changed net runs above M7.

``make eco-candidates`` lists registers whose D cone fits the free spares
of one group, with at least 100 ps of setup slack at SS and the nearest such
group at least 10 um from every cell of the cone.

Rehearsal
---------

``eco/rehearsal.patch`` moves ``predictor.mean_q[5]`` and its D cone, an
OAI21 (``_31366_``) into an AND2 (``_31368_``), onto group g19, 11.7 um from
the nearest cell of the cone. The OAI21 becomes the group's OAI22 with both
B pins on one net, and the AND2 a NAND2 and an inverter. Of the 51 cones
that ``make eco-candidates`` lists on the base, it is the nearest to its
group with over 200 ps of setup slack at SS (305 ps) whose two-input gate is
a NAND2 or NOR2 and not the group's only XOR2. The margin was taken twice
the 100 ps asked for, because the wires to the group are long. The freed
cells are tied to ``spare_g25_tie_net``, the nearest group's. The function
is unchanged.

``make rehearsal`` builds it on the 1.0 GHz grade in ``build/eco_rehearsal``
and runs the scan shift simulation with the variant's chain table and the
equivalence proof against the RTL on its netlist. ``make rehearsal-fault``
builds the same change with a NOR2 in place of the NAND2
(``tests/cases/eco/changed_function.patch``), on which the proof must fail.
``signoff/dunoon_mpp_rehearsal.toml`` signs it off against the base, with
the base layers, pins and outline frozen (``make rehearsal-signoff``).

Mode header change
------------------

Release 1.4 makes a midpoint path yield when its rate plus the coder's 2-bit
mode header exceeds the bit limit. The RTL and model change is
``eco/mode_header_function.patch``, which ``make mode-header-source`` applies
to a copy in ``build/mode_header/source``; the specification states the
rule of release 1.4, and the copy takes it unchanged. Every rate is 12 more
than a multiple of 16, so the comparison ``{width_sum, 4'b1100} > limit`` becomes
``{width_sum, 4'b1110} > limit``, and in both grades' netlists the term for
``limit[3:0] < 12``, the OR of the inverted bits 3 and 2 on three pins of an
OA331, needs the inverted bit 1 as a third input to become
``limit[3:0] < 14``. The smallest patch therefore keeps both comparators and
feeds the pin of inverted bit 2 with the OR of inverted bits 2 and 1, a NOR2
and an inverter. Synthesis of the patched copy builds the whole comparator
again (15 cells against the base's 14 in each cone, ``cones.rpt`` in the
synthesis folder), which would take far more spares.

The old rule never read bits 1 and 0 of the limit, so synthesis had removed
them in all three register stages. Bit 1 comes back as three registers on
spare flops, named as synthesis of the patched RTL names them, each clocked
from a leaf of its own clock gate and stitched into a scan chain beside it. A
spare flop has only QN, so an inverter after each of the first two restores
the bit for the next stage, and the third one's QN is the inverted bit that
the OR takes. No gate of the base becomes dead, so none is freed.

.. list-table:: Spares of ``eco/mode_header.patch`` (1.0 GHz grade)
   :header-rows: 1

   * - Spare
     - Function
     - Distance and reason
   * - ``spare_g18_sdfh_1``
     - ``source_port.bit_limit[1]``, D from the hold-buffered net of
       ``src_data[97]``, leaf ``clknet_leaf_2__08429_`` of the configuration
       gate
     - 5.8 um from ``bit_limit[7]``, 19 um from the tap on the input's
       buffer chain; g19 is nearer the limit registers but takes the next
       stage
   * - ``spare_g18_inv_1``
     - true bit 1 for the first stage
     - beside its flop
   * - ``spare_g19_sdfh_1``
     - ``cost_unit.limit_first[1]`` on the first stage's gate
     - 2.1 um from ``limit_first[9]``, in the middle of the stage's
       registers
   * - ``spare_g19_inv_1``
     - true bit 1 for the second stage
     - beside its flop
   * - ``spare_g20_sdfh_1``
     - ``cost_unit.limit_second[1]`` on the second stage's gate
     - 1.9 um from ``limit_second[3]``
   * - ``spare_g22_nor2_1``, ``spare_g22_inv_1``
     - OR of inverted bits 2 and 1 into ``_40269_/B2`` and ``_40282_/B2``
     - 1.8 to 2.7 um from the comparators. In g20 the OR took inverted bit
       2's long wire away, and the scan path from ``limit_second[2]`` lost
       3.6 ps of hold at FF.

.. list-table:: Spares of ``eco/mode_header_1g2.patch`` (1.2 GHz grade)
   :header-rows: 1

   * - Spare
     - Function
     - Distance and reason
   * - ``spare_g18_sdfh_1``, ``spare_g18_inv_1``
     - ``source_port.bit_limit[1]`` and its inverter
     - 2.3 um from ``bit_limit[5]``, 16 um from the tap on the input's
       buffer chain
   * - ``spare_g19_sdfh_1``, ``spare_g19_inv_1``
     - ``cost_unit.limit_first[1]`` and its inverter
     - 1.5 um from ``limit_first[3]``
   * - ``spare_g20_sdfh_1``
     - ``cost_unit.limit_second[1]``
     - 0.7 um from ``limit_second[3]``
   * - ``spare_g20_nor2_1``, ``spare_g20_inv_1``
     - OR of inverted bits 2 and 1 into ``_41129_/B2`` and ``_41143_/A2``
     - 2.4 um from ``limit_second[2]``, 38 um from the comparators, with 490
       ps of setup slack at SS on the path

Each new register's place in its chain was chosen by the hold slack of the
scan paths at FF. In the 1.2 GHz grade the flops next to the new ones in
the chain were first taken from other gates' registers, and the shortest scan
hops then left 3.6 to 6.4 ps of hold at FF. Stitched between registers of
its own bus, each new flop leaves the whole design's hold at FF where the base
had it (10.2 ps in the 1.0 GHz grade, 11.7 ps in the 1.2 GHz grade, both in
the stage's report).

``make mode-header`` builds the grade's change as the variant
``mode_header`` (``mode_header_1g2``), with the stage report, the
synthesis of the patched copy and its cone comparison, and the equivalence
job of the patched RTL. It hashes the base's final DEF and GDS first, makes
the base again at the end, and fails if either changed.
``make mode-header-checks`` runs the own checks on the change's layout
against the patched RTL, and the proof against the unpatched RTL, which must
fail. ``signoff/dunoon_mpp_mode_header.toml`` and
``signoff/dunoon_mpp_1g2_mode_header.toml`` sign the change off
(``make mode-header-signoff``), and ``make signoff`` runs both sign-offs and
both sets of own checks.
