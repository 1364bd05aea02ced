First routed partition
======================

The partition was taken from its placement to GDS with the new stages: scan stitch, clock tree,
global route with repair, detailed route, fill, and the views for the top. From the stitched
placement to the GDS and the views the stages took about two minutes on four threads.

Stitching added 8.9 mm of wire between flops and left the ideal-clock slack at +0.1 ps, because
the SI of the next flop loads some QN nets of the twiddle multipliers. The repair after the tree
took that back. Global routing, with 25%, 20%, 10% and 10% of M2 to M5 kept back, ended with
no overflow::

   Total          1357012        280609           20.68%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (58.1, 2.3) (60.4, 4.6) um: 100% of what detailed routing can fill

The tightest spot is the corridor under the south weight bank's east corner, at the outer mouth
of the south accumulator channel. The detailed route had no violations (159 mm of wire, 299,198
vias).

Sign-off's slack, electrical and clocks checks then passed on the final DEF::

   PASS  electrical   13 of 13 items passed, 102 s
   PASS  slack        36 of 36 items passed, 102 s
   PASS  clocks       10 of 10 items passed, 214 s
   figures: period_ns=0.943 setup_slack_ns=0.032795 hold_slack_ns=0.009957

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, extracted
     - Sign-off
   * - setup WNS at SS
     - +25.8 ps
     - +32.8 ps
   * - hold WNS at FF
     - +10.1 ps
     - +10.0 ps
   * - clock skew
     -
     - 18.3 ps
   * - port registers from the mean arrival
     -
     - 7.6 ps (limit 47 ps)
   * - clock slew at TT
     -
     - 25 ps (limit 60 ps)

Shift mode has 6.68 ns of setup slack and the same hold slack as func mode. Every figure through
the SRAMs rests on their typical-only views and is an estimate. The top was not timed against
these views in this run.
