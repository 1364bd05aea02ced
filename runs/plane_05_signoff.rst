Whole sign-off of the routed partition
======================================

The whole sign-off ran on the routed partition of ``plane_04`` (final DEF and GDS) in 13
minutes. Every layout and timing check passed, and three checks failed, none of them on the
layout::

   FAIL  structure    6 of 7 items passed, 55 s
           fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": feed_frame_start, feed_tile_start
   FAIL  gatesim      0 of 22 items passed, 636 s
           fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: egress_fifo.sv:313: Assertion failed in merge_engine_tb.dut.u_egress_fifo: egress_fifo: write pointer jumped
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for merge_plane: run once with --record, and commit it
   SIGNOFF FAIL merge_plane (not signed off): 25 passed; failed: gatesim, structure, record

- ``structure``: the partition's RTL reads neither ``feed_tile_start`` nor
  ``feed_frame_start``, so synthesis leaves both pins without a load. The layout keeps them
  as pins. The RTL or the configuration's list of unread inputs must settle it.
- ``gatesim``: every test fails at the start on the top's egress FIFO assertion that
  the write pointer moves by at most one Gray code step. It fails alike on the synthesized
  and the final netlist, from random and from all-ones starts, before any reset, so the
  layout is not its cause. The assertion needs the reset condition that its neighbours have.
- ``record``: runs/signoff.csv has no row for the partition yet.

With a working copy of the top's RTL in which that assertion is gone, gatesim was run again
alone. The final netlist then passed every test from the random starts of seeds 2 and 3 (the
workload with ``FIGURE tile_cycles 2304`` and ``BENCH PASS``), and failed from seed 1 and
from all ones, again in the first cycle and on the top::

   [0] %Error: overlap_control.sv:275: Assertion failed in merge_engine_tb.dut.u_overlap_control: overlap_control: merged_tile_start does not match the sample count

The synthesized netlist stops on the same assertion, from seeds 1 and 2 and from all ones, so
this too is a check on state before reset, not a fault of the layout.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup +32.8 ps at SS, hold +10.0 ps at FF (+25.0 ps at SS), in both modes
   * - clocks
     - skew 18.3 ps, port registers 7.6 ps from the mean, clock slew 25 ps at TT
   * - electrical
     - no slew or capacitance over its limit, a buffer at every port
   * - routing, drc, lvs
     - no router or deck marker (10,923 markers in 10 rules that stock blocks break too are
       not judged; the deck ran on 36 of 150 windows), GDS equal to the database
   * - placement
     - legal, every cell within 11.9 um of a tap (limit 30 um), utilization 57.3%
   * - ir
     - 0.49% on VDD, 0.45% on VSS, limit 0.6%
   * - power
     - 50.5 mW, of which the SRAMs 32.1 mW
   * - equiv, rtl
     - equal to the synthesized netlist and the RTL, with ``scan_en`` at 0

The project's own scan shift check passed on the final netlist (four chains, 5,362 flops,
none inverted at its output), and so did the utilization and SLVT targets (6.6%). The SRAM
paths and the drop rest on the SRAMs' typical-only views and stated powers, so they are
estimates. Flat timing with the top was not run, since the top is not routed yet.
