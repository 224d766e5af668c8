Runs 11 and 12: post-route ECO, hold margin and bank order
==========================================================

The specification's limits now hold the outline as a goal on the die area
(19,750 to 19,757 um2) and a ceiling of 52,000 cells. The layout of run 09
already met both. These runs add a post-route ECO stage to the flow, use it
to raise the hold floor, and change the order of the SRAM banks after the
placement picture showed the predictor away from its place in the plan.

Run 11: the ECO stage
---------------------

The stage (``flow/eco.tcl``, ``make eco``) reads the router's database,
extracts it, times the layout constraints at SS and FF with their derates
and uncertainty, and repairs only what lies below its margins. It then
legalizes with every other cell locked, reroutes the changed nets
incrementally and writes ``5_2_eco.rpt``. With nothing below the margins it
copies the database unchanged.

At the flow's own repair margins (20 ps setup, 5 ps hold), commit 1adaba4
found nothing to repair on the layout of run 09's inputs:

.. code-block:: text

   margins: setup 20 ps, hold 5 ps
   below them: 0 setup and 0 hold endpoints, 0 slew, 0 capacitance and 0 fanout violations
   nothing lies below the margins, so the routed database is copied unchanged

Its final DEF was byte-identical to that of the same build without the
stage (SHA-256 ``0fff3f7e...c907``). The two GDS files first differed in 548
bytes, all of them the write times that the stream writer stamps into the
137 library and structure records. Those times are now cleared after the
merge (``scripts/gds_clear_times.py``), and the two GDS files are then
byte-identical as well. The script stops on a GDS cut short.

The real case was the hold floor of +5.0 ps at FF. On the extracted layout
the hold slack at FF rises steeply from there:

.. list-table:: Endpoints below a hold slack at FF, flow extraction, before the ECO
   :header-rows: 1

   * - Slack below
     - 6 ps
     - 7 ps
     - 8 ps
     - 9 ps
     - 10 ps
     - 12 ps
     - 15 ps
   * - Endpoints
     - 4
     - 48
     - 161
     - 376
     - 654
     - 1,248
     - 4,200

Of the 654 endpoints under 10 ps, 583 are scan hops into SI, 66 are data
inputs and 5 are SRAM inputs. The ECO at a hold margin of 10 ps, twice the
flow's and equal to the hold uncertainty, gave:

.. code-block:: text

   cells: 1493 added, 117 resized (1 of them moved)
   nets rerouted: 3218 whose pins changed; left: 0 routing violations, 0 unrouted nets
            corner  setup WNS    setup TNS   hold WNS     hold TNS   slew    cap fanout   cells   area um2
   before   slow         70.9          0.0       21.0          0.0      0      0      0   34135    10831.3
   before   fast        239.2          0.0        5.7          0.0      0      0      0   34135    10831.3
   after    slow         70.7          0.0       25.3          0.0      0      0      0   35628    10943.6
   after    fast        239.1          0.0        9.9          0.0      0      0      0   35628    10943.6

The sign-off's timing and power checks on that layout (``--only
timing,power``) passed with setup +78.6 ps at SS, against +78.8 ps in run
09, hold +7.2 ps at FF against +5.0 ps, and 37.2 mW against 36.9 mW. The
worst hold path is now an SRAM write-data input, from
``row_memory.buffer_data[56]`` to ``memories[1].sram/wd_in[56]``, which the
flow's extraction put at +10.2 ps: the sign-off's extraction gives its
buffer's net 23.5 fF against 24.3, and the whole path 2.8 ps less. The next
flop endpoints are at 8.9 to 9.2 ps.

.. list-table:: Hold margin before routing (run 07) and after it (run 11)
   :header-rows: 1

   * - Figure
     - 10 ps at repair after the tree
     - 10 ps in the ECO stage
   * - cells added
     - 1,006
     - 1,493 (1.0% of the cell and SRAM area)
   * - setup at SS, flow
     - 70.7 to 58.6 ps
     - 70.9 to 70.7 ps
   * - hold at FF, flow
     - 5.7 to 7.8 ps
     - 5.7 to 9.9 ps
   * - hold at FF, sign-off
     - not run
     - 5.0 to 7.2 ps

The ECO margin of 10 ps was kept. It costs no setup and 1% of the area, and
it lifts the wall of scan hops, which hold whatever the clock period, from
5 ps to about 9 ps at sign-off. The margin before routing stays at 5 ps.

Run 12: bank order and the whole sign-off
-----------------------------------------

The placement picture, drawn by unit, showed the predictor under channel A
alone, where the plan puts it below both channels. The predictor takes the
first word of a block column from bank 0 or 2 and the second from bank 1 or
3, by the column's parity, but banks 0 and 1 faced channel A and banks 2
and 3 channel B, so every select drew one input from each channel. The
read-data nets of banks 0 and 1 averaged 21 um of half-perimeter and those
of banks 2 and 3 54 um. Banks 0 and 2 now face channel A and banks 1 and 3
channel B, at the same places and orientations (commit a4770d2).

.. list-table:: Bank order, flow figures
   :header-rows: 1

   * - Figure
     - 0, 1 | 2, 3 (run 11)
     - 0, 2 | 1, 3 (run 12)
   * - predictor, cells from x to x (10% to 90%)
     - 19.6 to 40.8 um
     - 21.2 to 69.7 um
   * - global route
     - 245,720 um
     - 240,040 um
   * - cells before the ECO
     - 34,135
     - 33,931
   * - hold endpoints under 10 ps, buffers added
     - 655, 1,493
     - 555, 1,387
   * - setup at SS after the ECO
     - 70.7 ps
     - 68.8 ps
   * - hold at FF after the ECO
     - 9.9 ps
     - 10.1 ps

Run 12 is the whole sign-off of that layout, with ``--record``, and the own
checks, in the work tree of commit b8a5c3c. They took 11 minutes on 8
threads.

.. code-block:: text

   PASS  goals        5 of 5 items passed
         die_area_um2/min | 19753 (at least 19750)
         die_area_um2/max | 19753 (at most 19757)
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dunoon_mpp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   own checks passed: scan fourstate-rtl fourstate-netlist vt-mix outline broadcast equivalence

.. list-table:: Sign-off figures, run 09 against run 12
   :header-rows: 1

   * - Figure
     - Run 09 (a7a6ce3)
     - Run 12 (b8a5c3c)
   * - setup at SS, func (ps)
     - +78.8
     - +79.5
   * - hold at FF, func and shift (ps)
     - +5.0
     - +9.5
   * - placed cells, cell area
     - 30,875
     - 32,058, 5,211 um2
   * - utilization routed
     - 56.6%
     - 57.1%
   * - wire length (um)
     - 190,313
     - 185,275
   * - clock latency at SS, skew, port registers off the mean (ps)
     - 233.0, 15.6, 8.0
     - 232.5, 22.4, 7.5
   * - clock slew (ps)
     - 28.3
     - 23.8
   * - power on the sustained workload, TT (estimate)
     - 36.9 mW
     - 37.1 mW
   * - static IR drop, VSS (estimate)
     - 0.63%
     - 0.64%
   * - SLVT share of logic cells
     - 0.86%
     - 1.19%

The worst hold path at FF is a scan hop into SI, from
``ycocg_path.lanes[6].unit.pred_l5[7]`` to
``ycocg_path.lanes[0].unit.pred_l3[20]`` (+9.5 ps). The worst setup path
runs from ``sequencer.group[7]`` to
``ycocg_path.lanes[1].unit.magnitude_l3[3]`` (+79.5 ps at SS). The wire
length moved by more than the record's 2%, so ``runs/signoff.csv`` was
written again from this run.

The trial top was run on the views of this layout (``make trial-top``, 45
seconds with the views made). Every pin connected, both supplies passed,
and every slack was positive. Views and flat timing agreed within 0.1 ps
on the paths into the macros at FF and within 0.9 ps on the paths out of
them. Hold into the macros at SS read 1.7 ps better with the views than
flat (75.3 against 73.6 ps), where run 10 had agreed within 0.1 ps. Hold
inside the copies, timed flat, equalled the block's own report (+10.1 ps at
FF).

.. code-block:: text

   macro      path  check  corner   views    flat  flat - views
   right_eye  into  hold   SS        75.3    73.6          -1.7
   mode   corner   setup    hold  hold inside the macros
   flat   FF       346.8    10.1  left_eye 10.1, right_eye 10.1
   block  FF       243.3    10.1  the macro alone, its final report
   trial: pass
