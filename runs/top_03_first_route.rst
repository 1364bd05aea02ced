First routed top
================

The top from placement to GDS on the routed partition's views: scan stitching by place,
the clock tree balanced against the partitions' insertion delay, repair at SS and FF, routing on
M2 to M7, fill and the merged GDS. The partition's views give an insertion of 254 to 329 ps at SS
and 141 to 181 ps at FF from ``clk_core`` to its registers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - TNS
     - Hold WNS (FF)
     - Cells
   * - clock tree, before repair
     - -88.3 ps
     - -1,085 ps
     - -35.8 ps
     - 24,733
   * - clock tree
     - +13.8 ps
     - 0
     - +10.0 ps
     - 26,200
   * - global route
     - +77.3 ps
     - 0
     - +10.0 ps
     - 32,281
   * - final (extracted)
     - +76.5 ps
     - 0
     - +10.1 ps
     - 32,281

Global routing had no overflow (7% of capacity, the worst spot 90% beside the south-east line
buffer's pins), and the detailed router ended with no violation after 6 s.

Sign-off
--------

``--only slack,electrical,clocks`` passed: setup +77 ps (func, SS), hold +9.5 ps (func, FF),
clock skew 54 ps, port skew 18 ps, clock slew 26 ps at TT, mean clock arrival 585 ps at SS.
A second partial run passed placement, macros, grid, routing, crossings, structure, sdc,
constrained and exceptions, and failed one check::

    FAIL  equiv   fail macros: 4 of 1212 macro inputs differ from the synthesised netlist:
                  u_plane0/scan_in[0], u_plane0/scan_in[1], u_plane0/scan_in[2], u_plane0/scan_in[3]

The top's own segment of each chain now ends on ``u_plane0``'s scan input, which the
synthesized netlist ties to the port. No function reads a partition's scan input while
``scan_en`` is 0, and the partition proves that at its own level, so the top's ``[[inserted]]``
entry also holds ``u_plane0/scan_in`` at 0. An entry under ``ports`` is refused, because it
names no port. With the hold, equiv passed.

Clock tree
----------

The tree builder gave each line buffer a leaf of its own at the registers' level (526 to
612 ps at SS against 499 to 631 ps at the registers), so the problem of a separate macro tree
did not appear. The tree was deep, though (13 levels, 585 ps mean), and hold repair added
4,300 cells:

* 2,250 sat on the line buffers' inputs, which need 50 ps of hold and have over 280 ps of
  setup slack.
* 1,580 scan inputs needed a chain of delay cells, mostly where the chain stepped between
  flops of different clock gates.

Both are mended in ``top_04``. The global route stage also added 3,265 buffers on nets that run
into or over the line buffers and partitions (RSZ-9972), which the router's repair does on its
own; no limit of the sign-off asks for them.
