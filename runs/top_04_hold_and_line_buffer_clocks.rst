Hold repair, line buffer clocks and the supply grid
===================================================

``top_03`` closed timing with 4,300 hold cells, most of them in two places: 2,250 on the line
buffers' inputs and 1,580 scan inputs fed by chains of delay cells. Sorted by the pin that each
chain of hold cells ends on::

    HOLD 2260 chain
    HOLD 1583 SDFHx1/SI
    HOLD  228 SDFHx1/D

Scan order
----------

The chains were ordered by nearest neighbour alone, so a chain stepped between flops of
different clock gates wherever they stood side by side (``g_gather[20]`` into ``g_gather[4]``,
say). Each such step is timed from one gated branch to another, and the gated branches are
balanced only coarsely, so the step needed 20 to 50 ps of delay at FF. The stitch now takes all
flops of a clock gate's group once the chain enters it. The steps between clock gates fell to
23 to 62 a chain, the wire between flops rose from 1,600 to 2,700 um a chain to 2,900 to
4,200 um, and the scan inputs that end a hold chain fell from 1,583 to 181.

Line buffer clocks
------------------

The line buffers' inputs need 50 ps of hold at every corner, and their paths had over 280 ps of
setup slack (``ce_in`` +283 ps, write data +380 ps, read data into ``rd_hold`` +429 ps at
global route). Three ways of clocking them earlier were tried:

* Moving each line buffer's clock pin up its own branch of the tree, three levels, put all
  four on one net, with up to 50 um of new wire each. The registers under that net came late,
  and setup TNS before repair went from -427 ps to -1,974 ps.
* Taking the line buffers off the clock while the tree is built, as for macros in general,
  gave a tree of 4 to 15 levels with 171 to 478 ps of latency at SS, against 5 to 13 levels
  and 333 to 656 ps with them as sinks. Hanging each pin straight on the nearest net of that
  tree that was early enough again loaded the net: two line buffers on one ``BUFx2`` took its
  output slew to 322 ps, and TNS before repair went from -169 ps to -13,774 ps.
* Giving each line buffer a clock buffer of its own, placed beside the driver of the chosen
  net, left the tree's arrivals as they were (TNS -155 ps before repair, against -169 ps
  without the line buffers).

The flow keeps the third way. The chosen driver must lie within 50 um, as the first attempt's
long wires showed, and may be an inverter pair, since the tree builder uses both buffers and
inverters. The line buffers are now clocked 42 to 72 ps before the registers' mean at FF, and
their inputs need no hold cells.

Supply grid
-----------

With the SoC's via points on every second M7 strap from x = 6.8 um, sign-off read 5.2% of
static drop (36.3 mV) in the middle of the north-east line buffer, whose current ran 20 um and
more sideways on the 0.288 um M6 straps to the nearest column of points. The M6 straps now
have the layer's widest width (0.544 um), and the columns start at x = 26.8 um, which puts one
over the east line buffers (x = 306.8 um) and one on the edge of the west ones
(x = 266.8 um).

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (SS)
     - Hold WNS (FF)
     - Hold cells
     - Cells
     - Cell area
     - Static drop
   * - ``top_03``
     - +77 ps
     - +9.5 ps
     - 4,300
     - 32,281
     - 4,710 um\ :sup:`2`
     - 5.2% (points from x = 6.8 um)
   * - ``top_04``
     - +81 ps
     - +10.0 ps
     - 2,110
     - 29,769
     - 4,578 um\ :sup:`2`
     - 2.15% (points from x = 26.8 um, wide M6)

Slack and static drop are sign-off's, the slack from the database before the change of the
grid and the drop from the one after it. The drop counts the top's own 40.6 mW alone, because
sign-off gave the partitions no power while their own whole run had not passed.
