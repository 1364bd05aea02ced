Spare cells in the base at both levels
======================================

Both levels were rebuilt at 0.892 ns with the spare stage of commit 788f7da (``flow/spares.tcl``
after global placement, ahead of the scan stitch and the clock tree), the reserved ECO area of
release 1.1 removed, and 12 ps more hold asked of the partition's input-port paths in the
repairs. A second build with the spares switched off (``PLANE_SPARE_POOLS=``
``PLANE_SPARE_SHARE=0`` ``TOP_SPARE_SHARE=0``, with the change of commit ae6288b, which lets the
spread be switched off) gives the figures before the spares. Both were signed off by the sign-off command, the build with spares in whole
runs of all four base configurations, the one without in runs of ``power``, ``ir`` and
``clocks`` only.

Spares
------

::

   SPARES pool pool of 185 cells serves 84 cells in x 47.0 to 66.4, y 40.6 to 79.8, centre 59.5 62.9
   SPARES pool seq of 32 cells serves 26 cells in x 15.5 to 24.8, y 73.8 to 80.3, centre 20.6 77.7
   SPARES spread: 21 clusters of 14 cells on a 18.2 um grid (21 free points)
   SPARES 480 gates, 31 flops, 35 tie cells, 56.24 um2, against 30021 placed cells (1.70%)

   SPARES spread: 15 clusters of 14 cells on a 23.7 um grid (17 free points)
   SPARES cluster 15 for clk_isp at 247.2 17.8, 1.0 um from its flops' middle
   SPARES 208 gates, 16 flops, 16 tie cells, 26.13 um2, against 20891 placed cells (1.07%)

Legalization after the insertion moved cells 3.1 um at most in the partition and 0.9 um at
the top. The first build of the top failed at the clock tree: the step that hangs each line
buffer's clock gate on an early free-running leaf found no leaf within 50 um, because the tree
builder had now used its clock inverter ``CKINVDCx20`` on the trunk, which the step did not
take for an inverter. The step now does (commit 788f7da).

Timing
------

Sign-off's figures, ps:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS 892
     - Setup SS 943
     - Hold FF
     - Release 1.1 (892 / 943 / hold)
   * - partition
     - +20.3
     - +58.3
     - +12.2
     - +24.9 / +75.9 / +3.0
   * - top
     - +51.9
     - +102.9
     - +10.1
     - +78.4 / +122.6 / +11.3

The partition's worst hold is now inside, from ``u_transpose.u_tbank0.rd_hold[9]`` to
``u_col.a_line_re[3][8]``. No input port's path is among the five worst hold paths of
``clk_core`` in either mode (+12.2 to +13.9 ps at FF), so each has more than 13.9 ps, against
the +3.0 ps of release 1.1's ``scan_in[0]`` path. The worst setup paths are the same as in release 1.1: the column
engine's twiddle multiplier in the partition, and ``u_overlap_control.op_right`` to
``g_overlap[1].u_overlap_add.write_word`` at the top, whose slack moved with the placement.

The partition's whole runs passed at both grades. The top's passed every check but
``record``, which compares with the figures recorded for release 1.1: cell area 4,363.1 against
4,475.4 um2, and setup slack 19.8 ps (943) and 26.6 ps (892) below the recorded ones. The
release run records the new figures.

Power and clock tree
--------------------

Sign-off's power check on the bench's sustained workload, mW, and its clock check. The
partition's SRAM figure includes the fixed 14 mW. Leakage is counted within the groups and
given beside them. The top's own power leaves out the partitions and the line buffers.

.. list-table::
   :header-rows: 1

   * - Level and grade
     - Spares
     - Total
     - Clock
     - Registers
     - Logic
     - SRAM
     - Leakage
     - Clock pins
     - Insertion SS
     - Skew
   * - partition, 943
     - without
     - 47.08
     - 2.98
     - 8.66
     - 6.55
     - 28.89
     - 0.82
     - 5,369
     - 276.7 ps
     - 17.6 ps
   * - partition, 943
     - with
     - 47.38
     - 3.42
     - 8.66
     - 6.41
     - 28.89
     - 0.81
     - 5,400
     - 265.3 ps
     - 15.9 ps
   * - partition, 892
     - without
     - 48.92
     - 3.15
     - 9.15
     - 6.92
     - 29.70
     - 0.82
     - 5,369
     - 276.7 ps
     - 17.6 ps
   * - partition, 892
     - with
     - 49.24
     - 3.61
     - 9.15
     - 6.78
     - 29.70
     - 0.81
     - 5,400
     - 265.3 ps
     - 15.9 ps
   * - top's own, 943
     - without
     - 2.87
     - 1.54
     - 0.91
     - 0.42
     - n/a
     - 0.55
     - 6,662
     - 503.0 ps
     - 26.8 ps
   * - top's own, 943
     - with
     - 2.93
     - 1.58
     - 0.93
     - 0.43
     - n/a
     - 0.56
     - 6,678
     - 460.5 ps
     - 28.9 ps
   * - top's own, 892
     - without
     - 3.02
     - 1.62
     - 0.95
     - 0.45
     - n/a
     - 0.55
     - 6,662
     - 503.0 ps
     - 26.8 ps
   * - top's own, 892
     - with
     - 3.08
     - 1.66
     - 0.97
     - 0.45
     - n/a
     - 0.56
     - 6,678
     - 460.5 ps
     - 28.9 ps

The spare cells' own power, read per instance from the same check, is 0.040 mW a partition
and 0.021 mW at the top at 943 ps (0.042 and 0.022 mW at 892 ps), nearly all of it the spare
flops' clock pins, with 0.06 uW of leakage. The rest of the difference is the clock tree that
drives the 31 more sinks (0.44 mW a partition) and the build's other placement, which took
0.14 mW off the logic. With the partitions at their own power, the top's load rises from about
215.8 to 217.07 mW at 943 ps and from about 223.3 to 224.66 mW at 892 ps. The top's load without spares is that sum (the top's own power, four partitions and the line buffers), because the runs
without spares used partition reports that were not whole runs, which the top's power check
does not take for the partitions' power.

The partition's worst drop moved from 0.306% to 0.384% (0.323% to 0.405% at 892 ps), at a clock
buffer beside the accumulator pool. The top's drop with spares is 2.208% and 2.294%, and both
levels together 2.699% at 1.12 GHz, against 3%.

Not checked here: the top's drop without spares, for the reason above.
