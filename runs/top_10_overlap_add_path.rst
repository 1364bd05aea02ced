Worst top path after the grid change
====================================

With the M6 and M7 straps of ``top_07`` the top's setup slack at SS fell from +124 ps
(``top_06``) to +35.0 ps (``top_08``). This record reads the worst path of ``top_08`` in the
routed database and tries one fix at global route.

The path
--------

Sign-off's worst ``clk_core`` path runs from the north-west line buffer's holding register
``g_overlap[1].u_overlap_add.u_line_buffer.rd_hold[64]`` through the read data select and a
chain of nine full adders into ``g_overlap[1].u_overlap_add.write_word[76]``::

     0.5905 ^ g_overlap[1]...u_line_buffer.rd_hold[64]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     0.7306 ^ load_slew6541/Y (BUFx3_ASAP7_75t_L)        15.9 fF
     0.8307 ^ _24960_/Y (OR2x2_ASAP7_75t_SL)             10.5 fF
     0.8823 ^ load_slew8909/Y (BUFx6f_ASAP7_75t_R)        9.7 fF
     ...
     1.4244 v g_overlap[1].u_overlap_add.write_word[76]$_DFF_P_/D
     0.0350   slack (MET)

The cells and their nets in ``build/merge_engine/layout/final.odb``:

.. list-table::
   :header-rows: 1

   * - Cell
     - Place (um)
     - Output net, routed length by layer (um)
   * - ``rd_hold[64]``
     - 230.4, 116.9
     - 1.1 (M2, M3)
   * - ``load_slew6541``
     - 231.3, 117.2
     - M5 5.9, M6 37.1, M7 51.6 (95 um for 38 um between its pins)
   * - ``load_slew6542``
     - 269.6, 116.6
     - M5 14.1, M7 10.0
   * - ``_24960_`` (read select)
     - 270.2, 92.1
     - M6 42.8
   * - ``load_slew8909``
     - 227.1, 94.0
     - M5 59.8
   * - ``_24970_`` to ``write_word[76]``
     - 226 to 228, 154 to 157
     - under 3 per net

The north-west line buffer covers x 234.2 to 267.5 um and y 107.3 to 191.3 um, mirrored so
that its pins face the overlap-add channel to its east. The holding register and the adder
stand in the 12 um gap west of the macro, while the read select sits at the macro's data pins
on its east side. The path therefore crosses the macro twice, east and back west, and 60 um
north. Over the macro only M5 to M7 are free (its obstructions cover M1 to M4), so every
east-west crossing runs on M6, which the ``top_07`` grid fills to a third with 0.544 um straps
every 2.16 um. Where M6 is full over the macro the router climbs to M7 and back, as the 51.6
um of M7 on a net whose pins are 0.6 um apart in y shows.

Over the whole top, 196 of the 2,980 two-pin nets longer than 15 um are routed at more than
1.5 times their bounding box, and 61 at more than twice. The longest detours (about 40 um
routed as 110 to 137 um) are crossings of the left line buffer column, routed north over the
macro's top edge.

Cause
-----

The slack is lost in the lane's placement, not in the channel: the overlap-add logic of
planes 0 and 1 lies between their partitions' east pins (x 111.7 um) and their line buffers'
pins (x 267.5 um), and the placer puts most of it, holding registers included, in the gap west
of the left buffer column. Nets from the buffers' pins cross the macro on M6, and the denser M6
straps of ``top_07`` leave fewer tracks for those crossings, which is where the detours and the
lost slack come from. The clock costs 27 ps more: the holding register's gated branch is reported 72
ps after the adder's, and 45 ps of that are given back as common-path pessimism.

Attempt
-------

A partial blockage of 20% over the gap beside the left buffer column during global placement
(like those over the partition channels) was meant to push the lanes' logic to the buffers'
pin side. Built to global route in a scratch build of this commit:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS at SS, global route
     - TNS
     - Cells
   * - ``top_08`` floorplan
     - -3.0 ps
     - -3.9 ps
     - 28,176
   * - gap blocked beside the left column
     - -60.2 ps
     - -141.1 ps
     - 30,689
   * - each lane's holding and sum registers (512) in an 8 um region on its macro's pin side
     - -1,497 ps before repair, global routing stopped on congestion (31,861 tracks over)
     - 
     - 

With the gap blocked, the lanes' logic spread into the channel and north of the buffers, and
the paths from the partitions' pins grew longer than those saved. With the registers fenced to
the pin side, global routing stopped with 31,861 tracks over capacity. Where the rest of each
lane's logic went was not traced; the likely cause is that the adders and gather registers,
which flat synthesis leaves unnamed, stayed west of the macros, so that each 256-bit add
crossed the macro twice. Neither attempt was kept, and the base keeps the ``top_08`` layout
with +35.0 ps.

Each lane holds about 1,300 flops (holding register, sum register, gather registers and final
word). In ``top_08`` the 24 um channel between the buffer columns (4,080 um\ :sup:`2`)
carries 2,040 um\ :sup:`2` of cells, and the 12 um gap west of the left column another 900
um\ :sup:`2`, mostly of lanes 0 and 1. Moving all of that to the pin side would fill the
channel to about 72% before hold repair, and the outline goal (98,200 um\ :sup:`2`, 97,213 in
``top_08``) leaves no room to widen it. Moving whole lanes to the pin side is left
open, together with a new drop analysis, since the grid's margin is 0.07 points.
