Whole sign-off of the top
=========================

The RTL changed after ``top_04`` (the partitions' reset now asserts with the pin, and the top's
reset registers took the RTL's names), so the top was synthesized again (18,044 cells, 6,654
registers) and laid out on the partition views written from its routed database after the same
change. The whole flow, floorplan to GDS, took about two minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - TNS
     - Hold WNS (FF)
     - Cells
   * - clock tree, before repair
     - -94.6 ps
     - -100.5 ps
     - -24.8 ps
     - 21,683
   * - clock tree
     - +37.6 ps
     - 0
     - +10.2 ps
     - 21,721
   * - global route
     - +48.0 ps
     - 0
     - +10.1 ps
     - 26,567
   * - final (extracted)
     - +74.4 ps
     - 0
     - +9.3 ps
     - 26,567

Global routing had no overflow and detailed routing ended with no violation. The scan shift
simulation of the project's own check passed on all five chains through the four partitions
(6,994 flops on chains 0 to 2, 6,999 on chain 3 and 113 on chain 4).

Sign-off
--------

``signoff run signoff/merge_engine.toml`` gave setup +73 ps and hold +9.5 ps, clock skew
within the limits, and passed placement, macros, grid, routing, lvs, drc (198 of 990 windows,
71,661 markers in rules that stock blocks break too), power, ir (with the top's own 38.7 mW,
fed at all M7 pins), gatesim, bench and mutants. The whole run took 43 minutes, 42 of them in
drc. These failed::

    FAIL  crossings  fail unlisted/func: 2 crossings with no [[crossing]] entry: core_reset_n
                     (clk_core) to u_egress_fifo.u_wr_reset_sync.stage1 (clk_isp), isp_reset_n ...
                     fail synchroniser/core_rst_n: core_rst_n, isp_rst_n: matches no crossing
    FAIL  equiv      fail macros: 4 of 1212 macro inputs differ from the synthesised netlist:
                     u_plane0/scan_in[0], ..., u_plane0/scan_in[3]
    FAIL  rtl        fail macros: 4 of 1212 macro inputs differ from the RTL: u_plane0/scan_in[0] ...

``levels`` also failed: the partition's whole run passed on the same GDS only while the top's
run was going. ``record`` wants a row in ``runs/signoff.csv``, which a run with ``--record``
writes. The crossing entry still names the reset registers by their former names. The two scan
failures are the stitch's, as in ``top_03``. Both are mended in the configuration, not in the
layout: the crossing takes ``core_reset_n`` and ``isp_reset_n``, and ``[[inserted]]`` holds
``u_plane0/scan_in`` at 0.

Static drop with the partitions' power
--------------------------------------

Sign-off gives a partition no power until its own whole run has passed, so the drop above
counts the top's own 40.6 mW alone. The partition's run reads 50.1 mW, so the top's grid
carries 240 mW in all. The drop analysis puts a block's whole current into one node at its
centre, on two of its 0.12 um M5 pin straps, and reads 86 mV (12.3%) there with the SoC's
points 40 um apart. The same analysis with each partition's power spread over 234 loads on its
M5 pin straps, as the partition draws it, reads:

.. list-table::
   :header-rows: 1

   * - Top grid
     - Points 40 x 40 um
     - Points 20 x 40 um
     - Points 20 x 20 um
   * - M6 0.544 um at 10.8 um, M7 at 20 um
     - 6.0%
     - 2.6%
     - 1.8%
   * - M6 0.544 um at 5.4 um, M7 at 10 um
     - 4.2%
     - 1.4%
     - 0.8%

The 20 um pitch in x puts a point wherever a strap of the SoC's grid crosses one of the top's
M7 straps of that net. With the points 40 um apart both ways the top cannot keep its share of
2.4% by its own straps: the current of each point spreads over 1,600 um\ :sup:`2` of M6 and
M7, and that is where the drop lies. The flow therefore takes the second grid, which halves
the drop in every case and routed clean (no overflow, the tightest spot 116% beside the
south-west line buffer's pins, setup +119 ps and hold +9.5 ps after extraction). Whether the
SoC's points stand 40 or 20 um apart along x needs a decision at the SoC level. The spread
analysis was run by hand and is not a check of the project.
