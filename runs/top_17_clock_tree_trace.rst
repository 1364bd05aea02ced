Top clock tree of releases 1.2 and 1.3
======================================

We traced the top's ``clk_core`` tree in two builds at 892 ps, release 1.3 (commit 6ebabbe,
with its own partition and the free-area spare points) and release 1.2 (commit 0cb5ef8). Both
builds repeat their releases' stage logs: release 1.3 adds 484 hold buffers at the clock tree
stage and 1,617 at global route, release 1.2 adds 184 and 414 (598 in all). We read the
``7_cts.odb`` and ``8_grt.odb`` databases of each build, copied aside once the builds had
finished, and built nothing in the flow.

The figures come from the new script ``flow/checks/clock_tree_figures.tcl``. It loads a
database with both corners as the routing stages do, on placement estimates for the clock tree
stage and on the stored global routes for the global route stage. An arrival is the mean of the
early and late arrival of the rising edge, so it leaves out the 5% derates. A partition's
registers arrive at its clock pin's arrival plus the insertion that its view gives at the pin's
slew (the mean of the view's minimum and maximum tree paths). The script prints each figure as
a ``TREE name value`` line. With ``HOLD_PATHS`` set it also prints each hold buffer with its
class and the start and end of the worst hold path at FF through it. We ran it with the top's
corner settings of the flow (the variables that the global route stage gets), ``INPUT_DB`` set
to the database and ``PARASITICS`` to ``placement`` or ``global_routing``. Each run took about
4 s. It stops with an error on a partition's database, on a global route reading of a database
without routes and on an unknown ``PARASITICS``, and we saw each of these fail once.

Cause
-----

The clock tree step names no cells, so the tree builder picks the threshold voltage of its
clock cells on its own, build by build. On release 1.3's placement it built both trees from
RVT buffers alone (642 clock cells in the database). On release 1.2's it built 431 SLVT, 194
LVT and 80 RVT cells (705). The long tree follows from that choice. Each of the first six trunk
stages takes 50 to 71 ps at SS against 34 to 63 ps, and RVT slows more from FF to SS, so the
top's registers moved by 133 ps at SS and by only 36 ps at FF.

To find what sets the choice, we ran the tree step of ``flow/top/cts.tcl`` alone (up to the tree
build, with the line-buffer gates off the clock and no repair) on each build's ``6_stitch.odb``.
The first two rows repeat the builds' own tree reports exactly. Latency is the tree builder's
own report at SS over every ``clk_core`` sink, the partitions' pins giving the low end:

.. list-table::
   :header-rows: 1

   * - Placement
     - Change
     - Clock cells (``clk_core`` and ``clk_isp``)
     - Latency, SS
   * - release 1.2
     - none
     - 431 SLVT, 194 LVT, 76 RVT
     - 202.3 to 496.2 ps
   * - release 1.3
     - none
     - 638 RVT
     - 320.9 to 638.1 ps
   * - release 1.3
     - release 1.2's partition views
     - 612 RVT
     - 277.2 to 577.1 ps
   * - release 1.3
     - spare flops taken off the clock
     - 627 RVT
     - 340.2 to 643.0 ps
   * - release 1.3
     - tree built without the data paths
     - 739 RVT
     - 278.1 to 593.8 ps
   * - release 1.3
     - SLVT clock library named
     - 728 SLVT
     - 137.0 to 430.3 ps
   * - release 1.2
     - release 1.3's partition views
     - 401 SLVT, 94 LVT, 70 RVT
     - 206.0 to 510.3 ps
   * - release 1.2
     - spare flops taken off the clock
     - 509 SLVT
     - 141.9 to 425.0 ps
   * - release 1.2
     - tree built without the data paths
     - 356 SLVT, 267 LVT, 105 RVT
     - 188.7 to 495.7 ps
   * - release 1.2
     - RVT clock library named
     - 500 RVT
     - 255.2 to 556.3 ps

Neither the spare flops nor the partition's views nor the data paths choose the cells. The
choice follows the placement, and it flips between RVT alone, SLVT alone and a mix. On
release 1.3's placement the SLVT tree is about 210 ps shorter at its latest sink than the RVT
tree. This is why builds that differed only in their spare points gave such different trees and
hold counts. The builder's reports give only the slew that its leaves aim at (37.5 ps wherever
it took RVT, 33.1 ps on release 1.2's placement, 30.1 ps with the SLVT library named), not the
rule behind the choice. Its lines for every row are kept
with the tools' log excerpts (``tools/excerpts``).

Hold buffers
------------

Most of release 1.3's extra hold buffers sit inside the overlap-add lanes and at the line
buffers, and they arrive at global route:

.. list-table::
   :header-rows: 1

   * - Class (worst hold path at FF through the buffer)
     - 1.2 tree
     - 1.3 tree
     - 1.2 global route
     - 1.3 global route
   * - partition to top (``merged_sample`` into ``sample``)
     - 67
     - 46
     - 280
     - 255
   * - top to partition
     - 0
     - 0
     - 0
     - 0
   * - scan hops through the partitions
     - 0
     - 0
     - 0
     - 0
   * - line-buffer inputs (``write_word`` into ``wd_in``)
     - 0
     - 173
     - 0
     - 244
   * - ports (``ingress_tdata`` into the skid registers)
     - 89
     - 147
     - 167
     - 143
   * - scan hops within the top
     - 24
     - 69
     - 71
     - 197
   * - other top paths
     - 4
     - 49
     - 80
     - 1,244
   * - all, in the database
     - 184
     - 484
     - 598
     - 2,083

The counts are the buffers that hold repair named and that remain in each database. They
agree with the stage logs, since 466 of release 1.3's 484 tree-stage buffers are still there at
global route (2,083 = 466 + 1,617), and all 184 of release 1.2's (598 = 184 + 414). The
setup repair at global route took out the other 18.

The other top paths break down as follows at release 1.3's global route:

- 568 buffers on ``write_word`` to ``final_lane`` in lane 0, and 193 on ``g_gather`` to
  ``write_word`` in lanes 1 and 2. These are gated branches of one lane. At the tree stage
  their means stood within 5 ps of each other at FF. At global route the RVT tree drifted, so lane 0's
  ``final_lane`` registers arrive 22.0 ps after its ``write_word`` registers (357.3 against
  335.3 ps at FF), where release 1.2 kept them 2.7 ps apart. The top's own skew rose from
  31.2 ps (SS) and 24.8 ps (FF) at the tree stage to 80.5 and 60.2 ps. In release 1.2 it went
  from 21.3 and 26.0 ps to 34.0 and 35.1 ps.
- 322 buffers on the line buffers' read data into ``rd_hold``, which is bound at SS. The line
  buffer's view is typical only, so its 196.2 ps from clock to ``rd_out`` does not slow at SS
  while the RVT tree does. In lane 1 the SRAM is clocked at 505.2 ps at SS and its holding
  register at 734.1 ps (the early and the late arrival, as the hold check takes them), against
  418.7 and 540.5 ps in release 1.2. Path into
  ``g_overlap[1].u_overlap_add.u_line_buffer.rd_hold[202]`` at SS, release 1.3 global route
  (the two buffers give the path its slack)::

     505.2  505.2   clock network delay (propagated)
       0.0  505.2 ^ g_overlap[1].u_overlap_add.u_line_buffer.u_ram/clk (fakeram7_256x256)
     196.2  701.4 v g_overlap[1].u_overlap_add.u_line_buffer.u_ram/rd_out[202] (fakeram7_256x256)
      31.1  732.5 v hold11357/Y (HB1xp67_ASAP7_75t_R)
      27.6  760.1 v hold11989/Y (HB1xp67_ASAP7_75t_R)
     734.1  734.1   clock network delay (propagated)
      59.2   slack (MET)

  Release 1.2 has no buffer on that net and 135.1 ps of slack.

The line-buffer inputs are lane 3's alone. Its gate found no net of the RVT tree within 50 um
that was early enough, so it is clocked only 14 to 19 ps before the registers' mean at FF, not
50 ps. The clock tree stage says so in its log::

   CTS g_overlap\[3\].u_overlap_add.u_line_buffer.u_ram_gate.u_icg/CLK from clknet_leaf_28_clk_core, 38 um away
   CTS g_overlap\[3\].u_overlap_add.u_line_buffer.u_ram/clk at 314.6 ps at the fast corner, 13.8 ps before the registers' mean

The partition-to-top and port classes are about the same in both releases. Their cause does
not depend on the tree's cells. The partitions' registers come 23 to 51 ps before the top's at
FF (table below), and the ingress registers beside the west port are clocked about 20 ps before
the top's mean, which sets the input ports' budgets.

Sinks and arrivals
------------------

The top's 6,554 ``clk_core`` registers, the 15 ``clk_core`` spare flops among them:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 tree
     - 1.3 tree
     - 1.2 global route
     - 1.3 global route
   * - top registers, mean at SS
     - 484.5 ps
     - 617.1 ps
     - 500.5 ps
     - 651.6 ps
   * - top registers, min to max at SS
     - 468.7 to 490.0 ps
     - 597.5 to 628.6 ps
     - 479.5 to 513.6 ps
     - 607.5 to 688.1 ps
   * - top registers, mean at FF
     - 292.7 ps
     - 328.9 ps
     - 307.1 ps
     - 350.0 ps
   * - top registers, min to max at FF
     - 274.1 to 300.1 ps
     - 315.2 to 340.0 ps
     - 282.8 to 317.8 ps
     - 319.1 to 379.2 ps
   * - spare flops, mean and latest at SS
     - 475.5, 485.8 ps
     - 611.9, 621.1 ps
     - 488.6, 505.4 ps
     - 637.8, 660.8 ps
   * - partition pins at SS (depth in the tree)
     - 199.1 to 202.8 ps (4)
     - 318.1 to 330.8 ps (6)
     - 206.9 to 222.1 ps (4)
     - 319.9 to 330.7 ps (6)
   * - partition view insertion, SS / FF
     - 245.6 to 249.8 / 135.1 to 136.2 ps
     - 261.1 to 264.9 / 148.6 to 149.8 ps
     - same as the tree stage
     - same as the tree stage
   * - partition registers minus top mean, SS
     - -38.4 to -31.9 ps
     - -36.9 to -22.5 ps
     - -48.0 to -28.5 ps
     - -69.7 to -57.3 ps
   * - partition registers minus top mean, FF
     - -45.7 to -39.6 ps
     - -17.2 to -2.6 ps
     - -50.6 to -37.1 ps
     - -33.6 to -22.7 ps
   * - line-buffer clocks minus top mean, SS
     - -85.5 to -38.5 ps
     - -110.6 to -19.4 ps
     - -98.2 to -47.6 ps
     - -112.4 to -23.6 ps
   * - line-buffer clocks minus top mean, FF
     - -63.2 to -32.3 ps
     - -62.2 to -14.3 ps
     - -73.8 to -38.3 ps
     - -64.1 to -19.0 ps
   * - placed top cells
     - 21,510
     - 22,034
     - 26,392
     - 28,610

No spare flop sets the insertion. The spares' mean lies below the registers' mean, and their
latest below the latest register, in every case. The latest registers are gated ones: the egress FIFO entries behind their own gates in
release 1.3 and lane 0's ``g_gather`` group in release 1.2. The line buffers' gates stand
65 to 72 ps at SS and 31 to 35 ps at FF before their SRAM pins.

The longest branch at release 1.3's tree stage, from the port on the west edge to the latest
register ``u_egress_fifo.g_entry[14].value[14]`` (628.6 ps at SS), with arrival at SS at each
cell's output:

.. list-table::
   :header-rows: 1

   * - Depth
     - Cell
     - Place (um)
     - Arrival
   * - 1
     - ``BUFx3_ASAP7_75t_R``
     - 1.6, 167.8
     - 46.3 ps
   * - 2
     - ``BUFx8_ASAP7_75t_R``
     - 38.6, 145.7
     - 117.0 ps
   * - 3
     - ``BUFx8_ASAP7_75t_R``
     - 95.1, 145.7
     - 184.0 ps
   * - 4
     - ``BUFx24_ASAP7_75t_R``
     - 159.1, 146.2
     - 237.9 ps
   * - 5
     - ``BUFx16f_ASAP7_75t_R``
     - 231.6, 120.6
     - 288.9 ps
   * - 6
     - ``BUFx8_ASAP7_75t_R``
     - 274.5, 113.8
     - 338.4 ps
   * - 7 to 10
     - ``BUFx10``, ``BUFx6f``, ``BUFx6f``, ``BUFx12f`` (RVT)
     - 270, 60 to 78
     - 389.2 to 468.2 ps
   * - 11
     - ``ICGx1_ASAP7_75t_R`` (``u_egress_fifo.g_entry[14].u_gate``)
     - 270.2, 64.4
     - 496.6 ps
   * - 12 to 14
     - ``BUFx10``, ``BUFx3``, ``BUFx3`` (RVT)
     - 270.4, 64.9 to 228.0, 115.4
     - 541.2 to 628.4 ps

In release 1.2 the latest register is ``g_overlap[0].u_overlap_add.g_gather[31].value[13]``
at 490.0 ps, 13 cells deep. Its trunk is ``BUFx5`` (RVT), ``BUFx16f`` (RVT), ``BUFx12`` (LVT),
``BUFx24`` (SLVT), ``BUFx12`` (RVT), ``BUFx24`` (LVT), ``BUFx16f`` (SLVT), and it reaches
300.5 ps at depth 6 against 338.4 ps. The partitions' pins hang at
depth 4 in release 1.2 and at depth 6 in release 1.3.

What follows for the tree
-------------------------

The tree of release 1.4 must name its cells, so that the builder cannot pick another threshold
voltage when the placement moves. On release 1.3's placement an SLVT tree named for the
builder reached 430.3 ps at its latest sink at SS, against 638.1 ps. The line-buffer taps must
be designed for SS as well as FF, because the SRAM view does not scale between the corners, and
the partitions' registers must be brought from 23 to 51 ps early at FF to within 10 ps of the
top's.

Not checked
-----------

- No build was routed or signed off. Our figures are the layout tool's own timer on placement
  estimates and global routes. They read higher than sign-off's routed figures (release 1.3:
  617.1 and 651.6 ps against 597.9 ps, release 1.2: 484.5 and 500.5 ps against 460.5 ps).
- The trial trees above had no repair and no line-buffer taps, so their hold buffers and the
  top's register mean on them were not measured. The tree builder's own latency is all that
  they give.
- The rule by which the builder picks its clock cells was not found.
- The partitions' register mean comes from the view's minimum and maximum tree paths, not from
  a flat session with the partitions' netlists.
- ``clk_isp``, the 1.06 GHz grade and the reject revision were not traced.
- No make rule reads the script's ``TREE`` lines yet.
