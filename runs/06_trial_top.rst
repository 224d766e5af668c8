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
their check tables. The layout of the top keeps a hold margin of 10 ps for
it.

Flat, hold inside each copy is +5.7 ps at FF and +21.0 ps at SS, the same as
the block's own final report, and the worst setup of the top, +70.7 ps at
SS, is inside the block too. The block's sign-off read +5.0 ps of hold at
FF with its own timer.

Not run at the top: scan shift timing, the TT view, IR drop, DRC beyond the
router's own, LVS, the GDS merge and the sign-off command.
