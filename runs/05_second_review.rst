Run 07: the configuration fix through sign-off
==============================================

Review case R12 changed the RTL at commit 56a7742: a packet that is not
taken now clears the configuration-valid flag. Before the fix, the errors
run failed from cycle 86, where the block after an illegal packet was still
coded at the previous settings. After it, all fourteen testbench runs pass
in the simulator. The change adds 40 cells to the synthesized netlist and
leaves the outline as it was, so the layout was rebuilt with the settings
of run 05.

``make signoff`` in the working tree of commit 56a7742, with the documents
of the next commit, rebuilt the design from synthesis to GDS and ran the
whole sign-off and the own checks in 19 minutes 39 seconds. A build of the
same RTL to GDS in a second checkout gave a byte-identical final DEF.

.. code-block:: text

   SIGNOFF PASS dunoon_mpp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  bench        15 of 15 items passed
   PASS  faults       3 of 3 items passed
   PASS  record       17 of 17 items passed
   own checks passed: scan fourstate-rtl fourstate-netlist vt-mix outline broadcast equivalence
   sign-off exit 0, own checks exit 0

.. list-table:: Sign-off figures before and after the fix
   :header-rows: 1

   * - Figure
     - Run 05 (1b17b2c)
     - Run 07 (56a7742)
   * - synthesized and placed cells
     - 25,363 and 31,211
     - 25,403 and 30,875
   * - setup at SS, func (ps)
     - +75.1
     - +78.8
   * - hold at FF, func and shift (ps)
     - +5.2
     - +5.0
   * - clock latency at SS, skew, port registers off the mean (ps)
     - 221.8, 14.9, 6.2
     - 233.0, 15.6, 8.0
   * - clock slew (ps)
     - 24.0
     - 28.3
   * - utilization routed, cells, taps and SRAMs over the core
     - 56.8%
     - 56.6%
   * - wire length (um) and vias
     - 193,109 and 277,728
     - 190,313 and 276,113
   * - router and DRC violations
     - 0 and 0
     - 0 and 0
   * - power on the sustained workload, TT (estimate)
     - 37.3 mW
     - 36.9 mW
   * - static IR drop (estimate)
     - 0.69%
     - 0.63%, 4.38 mV
   * - SLVT share of standard cells
     - 0.84%
     - 0.86%
   * - coverage, lines and branches
     - 100% and 100%
     - 100% and 100%
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

The worst setup path runs from ``sequencer.group[7]`` to
``ycocg_path.lanes[5].unit.magnitude_l3[4]`` (+78.8 ps at SS). The worst
hold path is again a scan hop into SI, from
``cost_unit.source_delay[6].source_q[47]`` to
``fallback_path.late[2].delay.stages[7].sample_q[6]`` (+5.0 ps at FF). The
two surviving mutants are the same as before.

A hold margin of 10 ps in place of 5 was tried on the same RTL, to leave
room for a top that times the block flat. The repair after the tree then
found 2,744 endpoints and added 1,006 more buffers than at 5 ps, and the
flow's final report moved from +5.7 to +7.8 ps of hold at FF and from +70.7
to +58.6 ps of setup at SS. Most of the margin given before routing is lost
in routing, so the change was not kept. The trial top of run 08 later showed
no hold lost inside the block when it is timed flat at a top.

DRC drew 44 of the die's 216 windows, as in every run. Eight more runs of
the DRC alone on the same GDS, with seeds 2 to 9 (``signoff run --only drc
--seed N``, 13 to 16 minutes each on 4 threads), all passed with no
violation. The draws overlap heavily: counted from the contents of each
run's window files, the nine draws together reached 114 of the 216 windows,
so about half of the die has not been through the deck. The record of ``runs/signoff.csv`` was not written
again, so later runs are still compared with run 05's figures.

Run 09: clean build
-------------------

``make signoff`` on a clean clone of commit a7a6ce3 rebuilt the design from
RTL to GDS and ran the whole sign-off and the own checks in 20 minutes 9
seconds. Its final DEF is byte-identical to that of run 07, and its figures
are the same.

.. code-block:: text

   SIGNOFF PASS dunoon_mpp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  faults       3 of 3 items passed
   PASS  record       17 of 17 items passed
   own checks passed: scan fourstate-rtl fourstate-netlist vt-mix outline broadcast equivalence
   sign-off exit 0, own checks exit 0
