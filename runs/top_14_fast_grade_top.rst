Top level at 892 ps
===================

Release 1.0's top, timed at 1.12 GHz with its partitions' 1.12 GHz power, went over its drop
share. We gated the line buffers' clocks with the partitions' SRAM clocks (review row G1),
rebuilt the top at 892 ps on the ``plane_d`` partition, and mended the line buffers' clock
edges in the clock tree step. The last run, ``top_e``, passes both grades' sign-off
configurations on one layout.

Release 1.0's layout at 1.12 GHz
--------------------------------

The top's configuration at 1.12 GHz on release 1.0's layouts, with the partition's own run at
1.12 GHz (52.29 mW, ``plane_12``):

::

   note: each merge_plane counts with the 52.29 mW of its own run
   FAIL  ir      fail drop/VSS: 2.4309 % (at most 2.4), 17 mV at u_plane0 (61.458, 72.114)
   figures: power_mw=248.74

So the top read 2.431% and the partition 0.603%, 3.03% of 3% together. The grid was not
changed: the power came down instead.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup SS (892 ps)
     - Hold FF
     - Sign-off's finding
   * - ``top_b``
     - line buffer clocks gated, top built at 892 ps on ``plane_b``
     - +41.2 ps
     - +10.6 ps
     - slew 0.475 ns (limit 0.32) on the line buffer gates' outputs
   * - ``top_c``
     - gates placed at the SRAM clock pin, partition as ``plane_c``
     - +74.7 ps
     - +8.1 ps
     - slew as above, and the partition's minimum period 893.2 ps (``plane_12``)
   * - ``top_d``
     - partition ``plane_d``
     - +55.3 ps
     - +11.0 ps
     - slew 0.386 ns on the same pins
   * - ``top_e``
     - each line buffer gate swapped for ``ICGx5``
     - +78.4 ps
     - +11.3 ps
     - none

The top's clock tree step takes the line buffers off the tree while it is built and hangs
each one on an early leaf afterwards (``top_04``). With the gate in the RTL the step now takes
the gate's clock pin off and hangs the gate, so that the gate stays in the SRAM's clock path
(``top_b``). The tree builder never sees the gated net, so the wrapper's ``ICGx1`` drove the
SRAM's 25 fF clock pin and the wire to it alone. In the slow corner's Liberty it gives a
329 ps edge at 23 fF, so moving it beside the pin (``top_d``) was not enough. ``ICGx5`` gives
74 ps there, with the same pins. With the stronger gate, and its own delay counted in the
target, the line buffers are clocked between 7 ps after and 33 ps before the registers' mean
at the fast corner, where ``top_d`` had them 13 to 52 ps after it.

The line-buffer lane that bound release 1.0 (``rd_hold`` to ``write_word``, +35.0 ps at
943 ps) is no longer among the worst paths. The worst path at 892 ps runs from
``u_overlap_control.op_right`` to ``g_overlap[1].u_overlap_add.write_word[5]``, at +78.4 ps.
The lane's placement beside its macro was not changed, so that open item of release 1.0 was
not worked on.

Power and drop
--------------

The workload keeps each line buffer idle 99% of cycles, and its Liberty view charges its
clock pin on every edge, so gating the clock took about 11.3 mW off the top's own logic at
1.06 GHz. With the partitions' own saving, the top's load at 1.12 GHz fell by 25.2 mW.

.. list-table:: Power of the top's drop analysis, mW (sign-off's power check)
   :header-rows: 1

   * - Layout and grade
     - Total
     - Four partitions
     - Line buffers (Liberty and the fixed 24 mW)
     - Top's own cells
     - Top's drop
     - Both levels
   * - release 1.0 at 943 ps
     - 239.84
     - 201.05
     - 35.93
     - 2.86
     - 2.337%
     - 2.908%
   * - release 1.0 at 892 ps
     - 248.74
     - 209.15
     - 36.59
     - 3.00
     - 2.431%
     - 3.034%
   * - ``top_e`` at 943 ps
     - 215.97
     - 188.58
     - 24.61
     - 2.78
     - 2.196%
     - 2.588%
   * - ``top_e`` at 892 ps
     - 223.50
     - 195.97
     - 24.61
     - 2.92
     - 2.282%
     - 2.696%

The top's grid and its feed points are those of release 1.0. At 1.12 GHz the top keeps 0.118
points of its 2.4% share, against 0.063 in release 1.0 at 1.06 GHz.

The top's released configuration first counted each partition with the 1.12 GHz run's
48.99 mW, because its ``[[macro]]`` entry named no report. It now names the 1.06 GHz
partition's run, and the 943 ps row above comes from a run with that entry (47.15 mW a
partition).

Not checked
-----------

The lanes' placement on their macros' pin side was not tried, since the lane does not bind.
The repair margins of ``plane_11`` were not applied to the top, whose stages keep 10 ps.
