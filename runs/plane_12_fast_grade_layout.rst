Partition at 892 ps
===================

Release 1.0's partition, timed at 892 ps on its own layout, missed setup by 15.6 ps and its
static drop share by 0.003 points. We rebuilt it at 892 ps in four runs, gated the SRAM clocks
for power (review row G1) and changed how the repairs treat ``scan_en``. The last run,
``plane_d``, passes both grades' sign-off configurations on one layout.

Release 1.0's layout at 1.12 GHz
--------------------------------

``signoff run signoff/merge_plane_fast.toml`` on release 1.0's layout, unchanged:

::

   FAIL  slack   fail setup/func/SS: -0.015589 ns (at least 0), u_col.b_cos[4]$_DFF_P_/QN to
                 u_col.product_re_low[28]$_DFF_P_/D; 61 of 11046 endpoints miss, by 0.485 ns in all
   FAIL  ir      fail drop/VDD: 0.60343 % (at most 0.6), 4.22 mV at clkbuf_leaf_4__05618_ (63.396, 29.97)
   figures: power_mw=52.288

The drop grows with the logic's power, which scales with the clock (0.571% at 50.26 mW and
0.943 ns). The worst node is a clock leaf buffer near the accumulator's south pair, fed through
the M1 and M2 rails between two M5 straps. The top's drop on release 1.0's layout at 1.12 GHz
is in ``top_14``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup SS (sign-off, 892 ps)
     - Hold FF
     - Power at 892 ps
     - Drop
   * - release 1.0
     - none
     - -15.6 ps
     - +8.6 ps
     - 52.29 mW
     - 0.603%
   * - ``plane_a``
     - built at 892 ps, RTL and settings as released
     - +37.4 ps
     - +10.4 ps
     - 52.94 mW
     - 0.540%
   * - ``plane_b``
     - SRAM clocks gated by their requests
     - +30.3 ps
     - +3.0 ps
     - 48.97 mW
     - 0.390%
   * - ``plane_c``
     - setup margins 6 ps at the clock tree and 0 ps at global route, hold 15 ps
     - +25.7 ps
     - +4.7 ps
     - 48.93 mW
     - 0.413%
   * - ``plane_d``
     - setup repaired with ``scan_en`` at 0
     - +24.9 ps
     - +3.0 ps
     - 48.99 mW
     - 0.414%

``plane_a`` and ``plane_b`` ran with the released margins (10 ps setup, 10 ps hold at both
repair stages). Each row's figures come from ``--only slack,electrical,power,ir`` runs, and
``plane_d``'s from its whole runs.

Timing
------

Built at 892 ps, the repairs closed the partition with more SLVT (13.1% of cells in
``plane_a``, 7.1% in ``plane_d``, against 8.1% in release 1.0) and no RTL change for timing.
The twiddle multipliers still give the worst paths in ``plane_d``, from ``u_col.b_sin[9]``
to ``u_col.product_im_high[21]`` at +24.9 ps, and the path that missed on the released layout
(to ``u_col.product_re_low[28]``) has +45.9 ps.

``plane_c`` took the margins of ``plane_11`` and passed on its own, but the top timed at 892 ps
on its views failed the partition's minimum period by 1.2 ps:

::

   u_plane0/clk_core   0.892000   0.893197   -0.001197 (VIOLATED)

The partition's timing views are written by the layout tool with ``scan_en`` at 0 by case
analysis, and with ``scan_en`` held the layout tool reads some AND-OR cells slower than with it
free (``plane_11``). The repairs left ``scan_en`` free, so the view's minimum period came out
20 ps above what the final stage reported. In ``plane_d`` setup is repaired with ``scan_en``
at 0, as the views are written, and hold with it free, so that the shift paths into the scan
inputs are still mended. The final stage now reports both: +17.4 ps either way, and the view's
minimum period is 874.6 ps.

The worst hold path, at +3.0 ps in ``plane_b``, ``plane_d`` and both grades, runs from the
``scan_in[0]`` port, whose minimum input delay is 0, to the first flop of chain 0. The flow
repairs it to more than the margin on global routes, and detailed routing takes about 11 ps
of it. Raising the hold margin from 10 to 15 ps did not move it. Inside the top the port is
driven by the top's chain through a register and its wire, so the flat check sees more slack
there. The internal paths have at least +13.2 ps.

Power and drop
--------------

The SRAMs' Liberty views charge 1.345 pJ on each clock edge, enabled or not, and the workload
keeps the accumulator banks idle 19 to 29% of cycles and the transpose banks 8%. Gating each
SRAM's clock by its request took 3.97 mW off the partition at 892 ps (``plane_a`` to
``plane_b``), 13.6 mW at the top's load of four. The gates and the buffer behind each added six
clock cells a partition.

.. list-table:: Partition power by group, mW (sign-off's power check)
   :header-rows: 1

   * - Layout and grade
     - Total
     - Clock
     - Registers
     - Logic
     - SRAM (Liberty and the fixed 14 mW)
     - Leakage
     - Drop
   * - release 1.0 at 943 ps
     - 50.26
     - 3.16
     - 8.71
     - 6.27
     - 32.12
     - 0.81
     - 0.571%
   * - release 1.0 at 892 ps
     - 52.29
     - 3.34
     - 9.21
     - 6.63
     - 33.11
     - 0.81
     - 0.603%
   * - ``plane_d`` at 943 ps
     - 47.15
     - 3.13
     - 8.69
     - 6.44
     - 28.89
     - 0.81
     - 0.392%
   * - ``plane_d`` at 892 ps
     - 48.99
     - 3.31
     - 9.18
     - 6.80
     - 29.70
     - 0.81
     - 0.414%

The drop fell further than the power did. The worst node of the new layout was not traced,
and the grid was not changed.

Not checked
-----------

The hold path from ``scan_in[0]`` was not mended by an ECO, since it passes. The margins were
not tried on the top, which keeps 10 ps at both stages and closes with +78 ps (``top_14``).
