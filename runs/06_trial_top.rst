Run 08: trial top from the hand-off views
=========================================

``make trial-top`` at commit cf301aa built the views of the run 07 layout
(``make views``, whose check passed) and then the trial top
``dunoon_mpp_pair`` with two copies of the macro, from synthesis to detailed
routing, in 1 minute 30 seconds on 4 threads. A separate checkout gave the
same report. The top and its flow are described in the integration notes,
section Trial top.

.. code-block:: text

   macro      cell        orient  signal pins  unconnected
   left_eye   dunoon_mpp  MY              809            0
   right_eye  dunoon_mpp  R0              809            0
   VDD     pass        left_eye 85 on 5 pins, right_eye 85 on 5 pins
   VSS     pass        left_eye 80 on 5 pins, right_eye 80 on 5 pins
   global route: overflow 0, 3.36% of the tracks used
   trial: pass

.. list-table:: Worst slack of the paths into and out of the macros, both copies, ps
   :header-rows: 1

   * - Path
     - Corner
     - Views
     - Flat
   * - into, setup
     - SS
     - 387.7
     - 375.8
   * - into, hold
     - SS
     - 88.4
     - 72.8
   * - into, hold
     - FF
     - 40.1
     - 30.8
   * - out, hold
     - FF
     - 28.5
     - 28.6

Paths out of the macros agree within 0.7 ps between the views and flat
timing. Paths into them read 9.3 ps (FF) and 15.6 ps (SS) worse flat for
hold. With the derates taken out of both sessions by hand, which is not
part of make, they agreed exactly at FF. The difference is the top's 5%
derate on the macro's internal clock tree, which the models hold inside
their check tables. The layout of the top kept a hold margin of 10 ps for
it in this run.

Flat, hold inside each copy is +5.7 ps at FF and +21.0 ps at SS, the same as
the block's own final report, and the worst setup of the top, +70.7 ps at
SS, is inside the block too. The block's sign-off read +5.0 ps of hold at
FF with its own timer.

Not run at the top: scan shift timing, the TT view, IR drop, DRC beyond the
router's own, LVS, the GDS merge and the sign-off command.

Run 10: models written with the derates
---------------------------------------

The models were then written with the derates of the function mode in
``constraints/views.sdc``, and the top's hold margin went back to the
block's 5 ps. ``make trial-top`` at commit 8d6220b with these two changes
rebuilt the views and the top in 82 s. The views' check passed, and so did
the trial.

.. list-table:: Flat minus views, worst of both copies, ps
   :header-rows: 1

   * - Path
     - Corner
     - Run 08
     - Run 10
   * - into, setup
     - SS
     - -19.4
     - 0.0
   * - into, hold
     - SS
     - -15.6
     - +0.1
   * - into, hold
     - FF
     - -9.3
     - 0.0
   * - out, setup
     - SS
     - +0.7
     - +0.7
   * - out, hold
     - FF
     - +0.1
     - 0.0

The setup and hold tables of the models grew by about 5% of the macro's
clock tree (at FF, the hold check of ``src_valid`` from 73.8 to 83.5 ps at
the smallest slew), and the clock-to-output arcs did not change. A model
written with the clock derate alone closed the hold gap to 2.6 to 3.8 ps and
the setup gap to 5.6 to 13.5 ps, since the input paths inside the macro were
then left without derate. The top added 924 hold buffers against 667 in run
08, because the models now ask for more hold at the macro inputs. Every
slack is positive, and hold at FF is +21.2 ps into and out of the macros.
