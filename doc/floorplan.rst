Floorplan
=========

These notes derive the sizes and margins that the layout scripts in ``flow/`` build, for the
partition ``merge_plane`` and the top level ``merge_engine``. The plan behind them is the
Floorplan section of the specification. Sizes and places come from the build of the 1.12 GHz
layouts in the commit that adds runs ``plane_12`` and ``top_14`` (partition synthesis 29,307
cells, top 17,963), and are the only statement of them in the documents. Release 1.2 keeps
them and adds the spare cells (section Spare cells); its clock tree figures below are those of
``plane_13`` (top synthesis 18,228 cells). Placement figures
below come from the runs that they name. The layouts are built at 892 ps, so the flow's setup
figures are at that period, and sign-off figures are those of the 1.12 GHz configurations
unless the other grade is named. Every timing figure runs through the SRAMs' typical-only
views and is an estimate.


Grids
-----

Every macro and partition origin sits on a grid that keeps its pins on the routing tracks of
the level above, because every SRAM and partition pin is on M4 (tracks every 0.048 um):

- In the partition, the SRAMs' y is a multiple of the M4 track pitch and x is on the site
  grid (0.054 um).
- At the top, the partitions and line buffers sit on the 0.048 um grid of the M4 and M5
  tracks.

The rows around every macro are cut by the keep-outs, so no macro needs to sit on a row.

The core sits 1.08 um (four rows) inside the die at both levels, which leaves room for the
partition's supply ring and keeps pins off the row ends.


Held outline
------------

An SoC floorplan places the block by its outline and pins, so both levels now keep release
1.3's outline. The floorplan scripts take the die from ``PLANE_DIE``, ``TOP_DIE`` and
``TOP_NOTCH`` in the level's settings instead of sizing it from the netlist. The figures are
the ones that the derivations below gave on release 1.3's netlists:

.. list-table::
   :header-rows: 1

   * - Level
     - Die
     - Notch, south-west corner
     - Core
   * - partition
     - 98.604 x 142.020 um
     - 
     - 96.444 x 139.860 um (1,786 sites by 518 rows)
   * - top
     - 325.944 x 298.350 um
     - x 233.226, y 195.750 um (notch 92.718 x 102.600 um)
     - 1.08 um inside the die and the notch

- Release 1.3's partition netlist (7,011.9 um\ :sup:`2` of cells and SRAMs) starts at 51.98%
  in the held core. The targets check still holds the start between 51.5% and 52.05%, so a
  netlist that moves out of that band needs a decision on the outline.
- The partition's floorplan stops if the held core is not a whole number of sites and rows.
  The top keeps the placement rules below and stops if a partition or line buffer falls
  outside the core or comes within 4.32 um of the notch.
- Pins are placed along the held edges by the same rules as before, so positions and order do
  not move either. The outline check (``make check-outline``, part of ``make signoff`` for both
  revisions) compares each level's hand-off LEF with a reference drawn from release 1.3's
  build: size, origin, foreign point, obstructions and every pin's direction, layer and
  shapes, to the nm. The references are written again (``make outline-references``) only by
  a release that moves the outline or the pins on purpose. The check's results on release
  1.3's and release 1.2's LEFs are in ``top_18``.


Partition
---------

Up to release 1.3 the core was sized from the netlist area at the starting utilization, with
the height over width fixed at 1.45 (section Held outline). That gives a partition 142.29 um
high, so that two partitions and a channel make a top 298.89 um high, whose lower 65% (under
the notch) holds the two line buffers and the egress logic (195.75 um).

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - netlist area
     - 4,210.2 um\ :sup:`2` of cells and 2,809.0 um\ :sup:`2` of SRAMs
     - 7,019.2 um\ :sup:`2`
   * - core area
     - 7,019.2 / 0.52
     - 13,498 um\ :sup:`2`
   * - core
     - width sqrt(13,498 / 1.45), rounded up to sites, then rows
     - 96.498 x 140.130 um
   * - die
     - core plus 1.08 um on each side
     - 98.658 x 142.290 um (14,038.0 um\ :sup:`2`)

Macros, all FIXED and never rotated:

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Place
   * - ``u_tbank0``, ``u_tbank1``
     - MY, pins east
     - west core edge, north and south
   * - ``u_wbank0``, ``u_wbank1``
     - MY, pins east
     - west side of the accumulator channel
   * - ``u_sbank0``, ``u_sbank1``
     - R0, pins west
     - east core edge
   * - pair 0 (``u_wbank0``, ``u_sbank0``)
     - 
     - north, y 97.008 um
   * - pair 1 (``u_wbank1``, ``u_sbank1``)
     - 
     - south, y 3.264 um

- The accumulator block is 8.36 + 19.98 + 16.72 = 45.06 um wide. The channel (x 60.858 to
  80.838 um) holds the read cycle with its holding and tail registers.
- The north and south macros stand 2.16 um (one row halo) in from the core edge. That strip
  has no rows and, with the 1.08 um core margin, is the routing corridor out of the channels'
  outer mouths. With the macros flush with the core edge, the global route estimate found
  114% of capacity under the south weight bank, and 98% with the corridor (``plane_02``).
- The band between the north and south macros is 51.7 um high (y 45.26 to 97.01 um) on both
  edges. The row and column engines, the magnitude pipeline and the divider fill it, and the
  pins of both edges enter it.
- Rows are cut 2.0 um beside and 2.16 um above and below every macro. That gives the hold
  buffers at the SRAM pins room and leaves no short row piece without a tap.
- Partial blockages of 40% cover the two inner channel mouths, 6 um on each side of the macro
  edge, in global placement. The legalizer treats them as hard blockages over the taps, so
  placement removes them once the cells are spread, and the floorplan check measures the
  mouths' density instead.
- Taps are 24 um apart in a row and staggered by row, so no cell is more than about 12 um
  from a tap along its well.

Pins are on M4, ten tracks (0.48 um) apart, with one free place between buses:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Order, north to south
     - Span
   * - west
     - 40
     - ``scan_in``, ``scan_en``, ``rst_core_n``, ``clk_core``, ``feed_*``, ``cfg_frames``,
       ``cfg_power``, ``scan_out``
     - y 58.7 to 83.6 um
   * - east
     - 20
     - ``merged_ready``, ``merged_valid``, ``merged_tile_start``, ``merged_last_tile``,
       ``merged_sample``
     - y 65.6 to 76.7 um
   * - north, south
     - 0
     - 
     - 

The power grid has M1 and M2 rails along the rows, an M4 and M5 ring in the core margin
(0.12 um wide, 0.072 um apart, 0.084 um off the core), and vertical M5 straps (0.408 um wide,
5.376 um pitch) that are the partition's supply pins. The pins are this wide because the top
feeds each partition's whole current into them, and at 0.12 um the stretch of pin between the
block's centre row and the nearest M6 strap of the top dropped 20 mV on its own (``top_07``). The SRAMs' M4 supply bars are joined to
the M5 straps above them. M4 straps inside the core would run along the rails and block their
via stacks to M5, so M4 carries only the ring's sides. Signals route on M2 to M5.


Top
---

The top is built west to east from the partition's size:

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - ingress strip
     - west of the array
     - 12 um
   * - partition array
     - 2 x 98.658 + 11.982 by 2 x 142.290 + 11.982, channels rounded down to the grid
     - 209.298 x 296.562 um
   * - array gap
     - room for the overlap-add logic and repeaters to the line buffers
     - 12.030 um
   * - line buffer block
     - 2 x 33.25 + 24.014 by 2 x 84 + 2.16
     - 90.514 x 170.160 um
   * - egress logic
     - below the line buffers
     - 20 um
   * - die
     - bounding rectangle
     - 326.052 x 298.890 um (97,453.7 um\ :sup:`2`)
   * - notch
     - east of the array gap, 4.32 um above the line buffers
     - 92.718 x 103.140 um (28% of width, 35% of height)

- The die is a rectilinear polygon, so the notch holds no rows, cells, pins or wires without
  any blockage.
- The partitions are placed R0 from their abstract (LEF and a Liberty model of one corner,
  written from the routed partition): plane 0 south-west, plane 1 north-west, plane 2
  south-east and plane 3 north-east. The vertical and the horizontal channel are both 11.982 um
  wide.
- Each plane's line buffer is in the column of its partition (planes 0 and 1 left, MY; planes
  2 and 3 right, R0) and in its row, so both columns' pins face the 24.0 um overlap-add
  channel. Each line buffer is clocked through a clock gate of its own, which the clock tree
  step places at the buffer's clock pin and swaps for ``ICGx5`` (``top_14``).
- Partial blockages of 20% over the partition channels keep the top's own logic out of them
  in global placement, for the feeds to the east column, the clock and repeaters.
- The height under the notch holds the two line buffers and the egress logic: 1.08 + 20 +
  2 x 84 + 2.16 + 4.32 = 195.56 um, rounded up to the rows at 195.75 um, against
  298.89 - 103.14 = 195.75 um.

Pins:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Order
     - Span
   * - west
     - 86
     - M4
     - ``scan_in``, ``scan_en``, resets, clocks, ``ingress_*``, ``scan_out``, north to south
     - y 126.3 to 172.4 um, on the channel between the partition rows
   * - south
     - 70
     - M5
     - ``egress_tready``, ``egress_tvalid``, ``egress_tlast``, ``egress_tuser``,
       ``egress_tdata``, west to east
     - x 262.2 to 297.2 um, under the overlap-add channel

The power grid has M1 and M2 rails, M5 straps (0.12 um, 5.376 um pitch) over the top's own
rows and the line buffers, M6 straps (0.544 um, 2.16 um pitch) that join the partitions' M5
pins, and M7 straps (0.544 um, 1.8 um pitch) that are the top's supply pins and take the SoC
grid's vias. The four partitions draw 196 mW of the top's 223.5 mW, and the SoC feeds the top
only at via points 40 um apart on M7, so the current of each point spreads over about 1,600
um\ :sup:`2` of M6 and M7. Both layers therefore carry the widest straps they allow, a pair of
nets every 2.16 and 1.8 um, which keeps the top's drop at 2.28% of its 2.4% share
(``top_14``). M7 keeps about a third of its tracks for signals. At a 1.6 um pitch the router
lost most of M7 and hold at FF failed after routing. Cuts between M6 and M7 are 0.078 um apart for the V6 spacing rule. Signals route
on M2 to M7.


Placement
---------

Placement is timing driven with the sign-off derates in the constraints (5% on cells and
wires, 10% on the SRAMs) and 30 ps of setup uncertainty at SS, followed by design repair,
legalization and setup repair. Clocks are ideal. Both levels are placed at full size.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS at SS
     - TNS
     - Utilization
     - SLVT cells
     - Global route estimate
   * - partition
     - +35 ps (estimate)
     - 0
     - 55.9%
     - 8.0%
     - no overflow, 16% of capacity, worst spot 93%
   * - top
     - +62 ps (estimate)
     - 0
     - 21.1% of the core that the macros leave
     - 7.6%
     - no overflow, 8% of capacity, worst spot 120%

- The partition's five worst paths are inside the column engine's twiddle multiplier: chains
  of full adders, with little wire.
- The accumulator read cycle (SRAM read, exponent compare, select register) has 107 ps of
  slack, and the write-back into the sum bank 92 ps and into the weight bank 97 ps. The
  placement report lists only the worst paths, so these three come from the layout tool's
  timer on the placed partition of ``plane_12``, with the same constraints and estimate.
- The top's worst spot in the global route estimate is over the north-west line buffer, 6 to
  8 um in from its west edge (x 240.5 to 242.8 um, y 156.2 to 158.5 um), and 2.6% of the die
  is over 100% of what detailed routing can fill.
- Setup slack at placement varies by 10 to 15 ps between runs of different settings.

The top is placed and timed against the routed partition's views.


Spare cells
-----------

Both levels carry spare cells, so that a late logic change (the alignment reject revision
first) can be made in the metal layers alone. They are not in the RTL. The stage
``flow/spares.tcl`` inserts them after global placement and before the scan chains are
stitched and the clock tree is built. Synthesis, the core size from 52% starting utilization,
the outline and the pins therefore stay those of the logic, and the floorplan check measures
the starting utilization on the placement before the spares. The spares' area is given beside
it below.

Menu
~~~~

One menu serves both levels. It holds the cells that synthesis uses on the change's paths and
for hold, in RVT, at the drives that synthesis may use (the platform bars the ``xp`` drives
for logic):

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
   * - Inverter
     - ``INVx1``, ``INVx3``
   * - Buffer
     - ``BUFx2``, ``BUFx4``
   * - Hold delay
     - ``HB1xp67``
   * - Two-input gates
     - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``XOR2x1``, ``XNOR2x1``
   * - And-or and or-and
     - ``AO21x1``, ``AOI21x1``, ``AO22x1``, ``AOI22x1``, ``OA21x2``, ``OAI21x1``
   * - Scan flop
     - ``SDFHx1``
   * - Tie
     - ``TIELOx1``, one for each group of spares

The library has no two-input mux in these rows, so ``AO22`` with an inverter stands in for
one.

A change is mapped onto the menu by synthesizing the changed RTL with every other logic cell
barred (flops, tie cells and SRAMs stay free) and taking the changed cones from that netlist
with the ECO's netlist patch (Alignment reject ECO, section Metal-only change). On release
1.1's base at 0.892 ns the alignment reject change mapped to 106 gates and 3 flops, and on
the 1.2 base to the same counts:

.. list-table::
   :header-rows: 1

   * - Cell
     - Mapped
     - Accumulator pool
     - Sequencer pool
     - Partition in all
   * - ``NOR2x1``
     - 86
     - 132
     - 2
     - 155
   * - ``AND2x2``
     - 9
     - 14
     - 10
     - 45
   * - ``INVx1``
     - 4
     - 6
     - 4
     - 31
   * - ``INVx3``
     - 1
     - 2
     - 0
     - 23
   * - ``AO22x1``
     - 3
     - 5
     - 4
     - 20
   * - ``OR2x2``
     - 1
     - 2
     - 2
     - 25
   * - ``NAND2x1``
     - 1
     - 2
     - 2
     - 25
   * - ``BUFx4``
     - 1
     - 4
     - 0
     - 25
   * - ``BUFx2``
     - 0
     - 4
     - 2
     - 27
   * - ``HB1xp67``
     - 0
     - 8
     - 2
     - 31
   * - ``SDFHx1``
     - 3
     - 6
     - 4
     - 31
   * - ``AO21x1``, ``AOI21x1``, ``OA21x2``, ``OAI21x1``, ``XOR2x1``, ``XNOR2x1``
     - 0
     - 0
     - 0
     - 10 or 11 each

The two pools together hold at least 1.5 times the mapped count of each kind, and 10 flops.
Two more ``BUFx4`` cover the buffers that the reject flag's fanout of 84 needed in release
1.1, and the ``BUFx2`` and delay cells cover hold repair, since a metal-only revision can add
no cell.

Partition
~~~~~~~~~

- The accumulator pool (185 cells) is spread evenly, in groups of 16 with a tie cell each,
  over the box of the 84 contribution registers as the base's own global placement places
  them (x 47.0 to 66.4 um, y 40.6 to 79.8 um, centre 59.5, 62.9 um). It takes the role of the
  reserved soft blockage of release 1.1, which held none of that revision's new cells and is
  gone.
- The sequencer pool (32 cells) covers the 26 tag registers beside which the reject flag is
  picked up from the feed buffer's head (x 15.5 to 24.8 um, y 73.8 to 80.3 um).
- The uniform spread is 21 clusters of 14 cells, one of each menu row with one ``SDFHx1``
  (the and-or pairs alternate between their plain and inverting cell), on an 18.2 um grid
  over the rows. The count gives 1% of the 30,021 cells placed before the spares. No cluster
  stands within 3 um of a macro or within 8 um of an accumulator channel mouth.
- In all: 480 gates, 31 flops and 35 tie cells, 56.2 um\ :sup:`2` (0.8% of the logic's
  synthesized area), beside the 52% starting utilization of the logic.

Top
~~~

The top has no pool. Its spread is 15 clusters, about 1% of the 20,891 cells placed before
the spares (0.8% of the routed top's cells), and none stands over the partition array or the
line buffer block. That keeps them out of the channels that carry the feeds to the east column
and out of the overlap-add channel under the notch. The free area left to them is three narrow
strips: the 12 um ingress strip on the west edge, the gap between the array and the line
buffers, and the egress strip below the line buffers.

A grid suits that area poorly. In release 1.2 the top used a grid like the partition's, with a
23.7 um pitch, and every one of its points in the ingress strip fell within the 3 um clearance
from the partitions and was dropped. The ingress logic was then 211.6 um from a cluster on
average. The top's points are now taken from the free area itself (``TOP_SPARE_POINTS`` is
``logic`` in ``flow/top.mk``, while the partition keeps ``grid``, the default):

- The candidates are the points every 1 um along every fourth row at which a cluster fits on
  the rows 3 um clear of every keep-out. Release 1.2's placement has 4,425 of them.
- The first cluster goes to the candidate nearest the logic cell that is farthest from the
  median of all logic cells. Each next cluster goes to the candidate nearest the cell that is
  farthest from every cluster so far.
- Each cluster then moves to the candidate nearest the median of the cells that it is the
  nearest cluster to, until no cluster moves. This trades a little of the largest distance
  for a lower mean, as the figures below show.

One more cluster stands beside the ``clk_isp`` flops of the egress FIFO (at 247.2, 17.8 um),
so that the ISP side has a spare flop too. In all: 208 gates, 16 flops (15 on ``clk_core``,
one on ``clk_isp``) and 16 tie cells, 26.1 um\ :sup:`2`, as in release 1.2. Five clusters
stand in the ingress strip, six in the gap and five along the egress strip. The top's reject
revision changes nothing in the top.

Distance to the spares
~~~~~~~~~~~~~~~~~~~~~~

The stage prints the distance, in x plus y, from each logic cell to the tie cell of the
nearest group of spares. Logic cells are the level's own standard cells placed before the
spares, without taps, partitions or SRAMs. At the top each cell is put in a region by the
prefix of its instance name (``TOP_SPARE_REGIONS``). Synthesis names most gates by number
only, so such a gate takes the region of the nearest named cell along its nets. Nets of more
than 16 pins are not followed, because clock, reset and enable nets would carry a region
across the level. Cells that no named cell reaches are counted as not reached, and the stage
fails if a region gets no cell.

Both spreads were run by the spare stage on release 1.2's placed top (its ``5_place.odb``),
once with ``TOP_SPARE_POINTS=grid``, which gives release 1.2's spares cell for cell, and once
with ``logic``. Distances are in um:

.. list-table::
   :header-rows: 1

   * - Region (names)
     - Logic cells
     - Grid, largest
     - Grid, mean
     - Free area, largest
     - Free area, mean
   * - ingress (``u_ingress_*``)
     - 1,218
     - 236.0
     - 211.6
     - 124.0
     - 17.2
   * - lane 0 (``g_overlap[0]``)
     - 4,345
     - 119.2
     - 23.3
     - 133.7
     - 22.0
   * - lane 1
     - 4,367
     - 218.6
     - 29.2
     - 122.2
     - 26.0
   * - lane 2
     - 4,053
     - 85.5
     - 40.0
     - 74.9
     - 32.8
   * - lane 3
     - 3,931
     - 97.0
     - 65.1
     - 84.6
     - 59.9
   * - overlap control (``u_overlap_control``)
     - 392
     - 121.1
     - 35.7
     - 129.8
     - 33.0
   * - egress (``u_egress_*``, ``g_egress_lane``, ``u_isp_reset``)
     - 2,261
     - 234.5
     - 12.4
     - 129.7
     - 17.0
   * - not reached
     - 324
     - 233.0
     - 67.9
     - 115.8
     - 36.2
   * - all
     - 20,891
     - 236.0
     - 46.4
     - 133.7
     - 31.7

The farthest-first points alone gave 120.3 um largest and 40.0 um mean, and the medians took
that to 132.5 and 31.7 um (before legalization).

- The largest distances now come from cells in the vertical channel between the partitions,
  where no cluster may stand: lane 0's ``sample`` registers and their buffers (x 116 to
  122 um, y 41 to 53 um), and buffers at the channel's two ends. Whatever the points, these
  cells are more than 100 um from the free area.
- Lane 3 keeps the highest mean, because its logic lies in the north half of the overlap-add
  channel (its named cells average x 281, y 155 um), which the spares keep out of. Its nearest
  clusters stand in the gap west of the line buffers and along the egress strip.
- The egress logic's mean rises from 12.4 to 17.0 um, because five clusters now stand along
  the egress strip instead of six, and none east of x 288 um.
- In the partition, with its pools and grid, the stage gives 33.0 um largest and 10.0 um mean
  over its 30,021 cells.

The top was taken from these spares through the rest of the layout flow at 0.892 ns. Setup
and hold are the flow's own figures at SS and FF:

.. list-table::
   :header-rows: 1

   * - Top, stage figures
     - Grid (release 1.2)
     - Free area
   * - global route, setup WNS
     - +24.7 ps
     - +45.9 ps
   * - global route, hold WNS
     - +10.2 ps
     - +11.3 ps
   * - hold buffers added at the clock tree and global route
     - 598
     - 1,906
   * - cells after global route
     - 26,392
     - 27,722
   * - gcell edges over global routing's share, short of tracks
     - 3, 0
     - 8, 0
   * - detailed route violations
     - 0
     - 0
   * - final stage, setup and hold WNS
     - +46.5 ps, +10.5 ps
     - +50.2 ps, +11.2 ps

Legalization moved cells 1.1 um at most. The spare flops stand elsewhere, so the clock tree
came out different (521 buffers on ``clk_core`` against 688), and the repairs then added
about 1,300 more hold buffers. The farthest-first points alone, taken through the same stages,
gave a third tree (576 buffers), 1,093 hold buffers, 27,141 cells and +22.0 ps setup and
+8.1 ps hold at global route. The hold buffer count therefore moves with the tree that each
spread gives. Its cause was not traced further. The top's power and sign-off were not run on
these layouts.

In release 1.3 (run ``release_04``, the new partition's views and the free-area points) the
top's stage placed its 15 clusters and the ``clk_isp`` cluster with these distances, in um:

.. list-table::
   :header-rows: 1

   * - Region
     - Logic cells
     - Largest
     - Mean
   * - ingress
     - 1,197
     - 127.0
     - 19.7
   * - lane 0
     - 4,220
     - 129.0
     - 14.7
   * - lane 1
     - 4,454
     - 120.8
     - 24.6
   * - lane 2
     - 4,036
     - 74.3
     - 30.0
   * - lane 3
     - 3,911
     - 90.7
     - 60.1
   * - overlap control
     - 417
     - 121.6
     - 67.0
   * - egress
     - 2,333
     - 140.1
     - 24.2
   * - not reached
     - 243
     - 122.2
     - 36.9
   * - all
     - 20,811
     - 140.1
     - 31.0

The partition's spares did not change (33.5 um largest, 9.7 um mean over its 29,909 cells).
The top's tree in this build is longer than release 1.2's (mean ``clk_core`` arrival 597.9
against 460.5 ps at SS), with about 1,600 hold buffers at global route. A top built on the
same partition with the grid of points missed setup by 198 ps, so the free-area points were
kept. The top meets every target with them (run record ``plane_15``).

Maps
~~~~

``make spare-maps`` draws where the spares stand from each level's final DEF
(``flow/spare_map.py``): the level's own logic cells in grey, spare gates in yellow, spare
flops in red and macros in blue, each standard cell enlarged to a 1 um square. Each group of
spares is ringed by an 8 um frame centred on its tie cell. The partition's map shows the
accumulator pool as two columns of groups over the contribution registers, the sequencer pool
to their west and the 21 clusters. The top's map shows its clusters over the logic of the
ingress strip, the gap and the egress strip. Both maps below were drawn from the release 1.3 build (run ``release_04``).

.. image:: merge_plane_spares.png
   :width: 300
   :alt: Spare cells of the partition

.. image:: merge_engine_spares.png
   :width: 400
   :alt: Spare cells of the top level, with the top's logic

Placement, clock and scan
~~~~~~~~~~~~~~~~~~~~~~~~~

- The stage puts the spares at their points and legalizes the whole placement once
  (cells moved 3.1 um at most in the partition, run ``plane_13``, and 1.1 um at the top with
  the points of the free area).
- Spare gates, tie cells and tie nets are marked dont_touch, so no repair sizes, buffers or
  removes them.
- Spare flops are left free, because the tree builder stops on a dont_touch sink. Each
  one's clock pin joins the free-running clock of the nearest flop ahead of the tree, so the
  tree builder hangs it on an ungated leaf and counts it in skew and insertion delay. D is
  tied, and SE joins ``scan_en``.
- The chains are stitched by place after the spares are in, so each spare flop sits in the
  chain where it stands. The chain file lists it, and the scan shift check shifts through it.
- Spare names start with ``spare_``: ``spare_pool_N`` and ``spare_seq_N`` for the pools,
  ``spare_C_N`` for cluster ``C``, and ``..._tie`` for the tie cells. The sign-off command
  needs no entry for spares inserted in layout.

Partition scan chains
---------------------

The 5,361 scan flops of the partition are stitched after placement, by their places, into the
four chains of ``scan_in[3:0]`` and ``scan_out[3:0]``:

- Chain 0 takes the northern band of flops and chain 3 the southern one. Each band is cut into
  stripes about eight rows (2.16 um) high, an even number of them, and the chain runs east
  along one stripe and west along the next. Both ends of every chain are then near the west
  edge, where its ports are.
- The chains hold 1,340, 1,340, 1,340 and 1,341 flops. SDFH has only QN, so each flop passes
  on the inverse of what it holds. Chains 0 to 2 have an even length and give their scan input
  back uninverted at their scan outputs. The flop count is odd, so chain 3 gives its scan input
  back inverted.
- The wire between flops is 8.9 mm in all, 5.6% of the routed wire.
- ``build/merge_plane/layout/scan_chains.txt`` lists each chain's flops from the scan input on,
  with the inversion of each flop's state against the bit shifted in, for the shift
  simulation.
- Every port gets a buffer. The scan outputs' buffers, which synthesis tied low, are moved to
  the ends of the chains.
- ``scan_en`` reaches 5,361 flops and the 34 clock gates' test enables through a buffer tree of
  9 levels, at most 65 loads a buffer, built by design repair for slew and load.

The layout's hold repairs leave ``scan_en`` free, so that hold is also repaired on the shift
paths.
Sign-off holds it at 0 or 1 in each mode.


Partition clock tree
--------------------

The tree is built on the stitched placement, with the wire values of M5 (19 ohm/um, where the
platform's default for clocks is 51) and its upper levels on M4 and M5. Its skew is bounded at
30 ps. Each SRAM is clocked through a clock gate of its own, enabled by the SRAM's request.
The tree builder gives each SRAM a leaf buffer of its own behind its gate, so the SRAMs stay
on the clock while the tree is built. Taking them off the clock and hanging them on register
leaves afterwards clocked them up to 75 ps late and took 1.5 to 2.5 times the hold buffers
(``runs/plane_03_sram_clocks.rst``).

After the tree the constraints are read again with ``clock_tree_built`` set, so that the port
budgets count from the tree's mean arrival. Setup and hold are then repaired at SS and FF in
one session. Setup is repaired with ``scan_en`` at 0, as the partition's timing views are
written, because the top reads the partition's minimum period from those views. Hold is
repaired with ``scan_en`` free, so that the shift paths are mended too (``plane_12``).

The repairs aim at 6 ps of setup slack here and at 0 ps after global routing, where the layout
tool's timer reads setup below sign-off (``plane_11``). Hold repair aims at 15 ps at both
stages, because hold inside a partition reads a few ps worse in flat timing with the top
(``runs/plane_06_hold_margin.rst``). In release 1.1 the worst hold path ran from
``scan_in[0]``, whose minimum input delay is 0, into the first flop of chain 0: detailed routing
took about 11 ps of its slack, and sign-off found +3.0 ps at FF (``plane_12``). The repair
sessions therefore read the input ports' minimum delays 12 ps early (``PORT_HOLD_MARGIN``, set
by ``flow/plane.mk`` for the clock tree and global route stages only). Sign-off's worst hold is
now +12.2 ps, on an inner path, and every input port's path has more (``plane_13``).

.. list-table::
   :header-rows: 1

   * - Tree, by sign-off
     - SS
     - TT
     - FF
   * - clock pins, the 31 spare flops among them
     - 5,400
     -
     -
   * - mean arrival at the registers
     - 265 ps
     - 187 ps
     - 143 ps
   * - largest skew, any corner
     - 15.9 ps
     -
     -
   * - port registers from the mean, largest
     - 7.7 ps (limit 44.6 ps)
     -
     -
   * - clock slew at the registers
     -
     - 26 ps (limit 60 ps)
     -

The 34 clock gates, six of them on the SRAM clocks, are reached about 186 ps before their
registers, which the gating checks of their enables pay for. The tree has 349 buffers in 7 to
9 levels.

Hold repair adds about 1,520 buffers. Over half of them end at the SI pin of a scan flop, where
neighbouring flops of a chain sit on different branches of the tree. The others end at
register data inputs and at the SRAMs' inputs, which need 50 ps of hold.


Top clock tree
--------------

The top's ``clk_core`` tree is designed from the port on the west edge (run ``top_19``). A
BUFx16f beside the port drives three branches:

- the register trees of the top's own registers, clock gates and spare flops, which the tree
  builder builds from named SLVT buffers (BUFx4f to BUFx24, at most 16 registers and 30 um
  under a leaf). Release 1.3 let the builder choose, and it built an RVT tree 137 ps longer
  (run ``top_17``);
- an H to the four partitions: a hub in the channel between the partition rows, an arm in the
  ingress strip for the west column and one in the channel between the columns for the east
  column, each halfway between its two clock pins and driving them without more buffers;
- a branch along the same channel and across the line buffers to a hub amid their clock pins,
  with each line buffer's ``ICGx5`` at its pin.

Delay cells then match the branches, one at a time, the one that lowers the worst offset most:
ahead of the register trees, the H, an arm or a partition pin for the partitions' register
mean against the top's at SS and FF, where the partition's view gives its registers' middle
behind the pin, and ahead of each line buffer's gate for 50 ps before the registers' mean at
FF. The match is made on the placement at the clock tree stage, and again on the global routes
before and after that stage's repairs (``flow/top/trunk.tcl``). ``clk_isp`` gets a tree of the
same named cells.

Hold is repaired with a 10 ps margin above the 8 ps uncertainty, at the ends that miss it
only: the layout tool otherwise pads ends that already meet the margin, which took 1,130 hold
buffers for 65 missed ends at global route. The top is placed at a density of 0.70 (0.60
before), which keeps its logic near its channels and takes the buffers that the global route
repair puts on nets over the partitions and line buffers from 5,337 to 4,094.

At global route the layout tool estimates wires from the kit's extraction rules, and the match
counts the top's registers' mean plus 10.0 ps at SS and 8.7 ps at FF for what the detailed
routes add to the register tree (run ``top_20``). With the platform's averaged layer values, the
estimates had put the partitions 8.0 to 21.3 ps off sign-off, unevenly by arm, and left them
14.7 to 33.3 ps after the top's registers at SS. Now the flat check reads +6.0 to +7.9 ps at SS
and -6.3 to -4.7 ps at FF. The partitions' RVT trees and the top's SLVT trees scale differently
from SS to FF, so the match takes the middle of the two corners. The clock tree stage keeps the
layer values, with which the tree builder balances the register tree better.

Partition routing
-----------------

Global routing keeps back 25% of M2, 20% of M3 and 10% of M4 and M5 for the detailed router,
since M2 and M3 carry the pin access of the rows. It ends at 22% of capacity. Eight gcell
edges hold one track more than the share left to global routing, and no edge is short of
tracks. The tightest spot is east of the transpose banks, between the north bank and the west
pins (x 10.3 to 12.5 um, y 87.8 to 90.1 um), at 95% of what detailed routing can fill. The
detailed route is clean: 159 mm of wire (M3 57 mm, M5 36 mm, M4 33 mm, M2 33 mm) and 305,000
vias. ASAP7 has no antenna rules.

Every gap in the rows is then filled with filler cells of each threshold voltage (no decap
cells, whose metal could break spacing to the wires), and the taps stay. The GDS is streamed
by KLayout from the final DEF with the platform's layer map, the cells kept as instances of
the kit's GDS. The SRAMs have no GDS and stay empty cells.

The final stage also extracts the routed partition's parasitics into ``final.spef``, which is
handed off with the DEF, the GDS and the netlist. The abstract LEF and the SS, TT and FF timing
models for the top are written from the routed partition and that SPEF, one corner a session,
from the SDC without driving cells.


Partition results
-----------------

Setup slack is at SS and 892 ps, and hold slack at FF. The stage figures are the flow's own
estimates, the last row is sign-off on extracted wires. At 943 ps sign-off finds +75.9 ps of
setup slack on the same layout. Every figure through the SRAMs rests on their
typical-only views and is an estimate.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Cells
     - Cell area
   * - placement (ideal clock)
     - +35.3 ps
     - 0
     -
     - 30,104
     - 4,678 um\ :sup:`2`
   * - clock tree, before repair
     - +14.9 ps
     - 0
     - -47.2 ps
     - 30,514
     - 4,745 um\ :sup:`2`
   * - clock tree
     - +22.4 ps
     - 0
     - +15.0 ps
     - 31,481
     - 4,804 um\ :sup:`2`
   * - global route
     - +13.3 ps
     - 0
     - +14.8 ps
     - 31,984
     - 4,833 um\ :sup:`2`
   * - detailed route, extracted
     - +17.4 ps
     - 0
     - +4.3 ps
     - 31,984
     - 4,833 um\ :sup:`2`
   * - sign-off
     - +24.9 ps
     - 0
     - +3.0 ps
     - 32,007
     - 4,834 um\ :sup:`2`

- Utilization is 57.0% (cells, taps and macros over the core), and 7.1% of the cells are SLVT.
- Static drop by sign-off is 0.41% of the supply from the partition's M5 pins at the 1.12 GHz
  power (0.39% at 1.06 GHz), against the partition's share of 0.6%. The SRAMs count as the
  specification states them, so the figure is an estimate.
- The stages from the stitched placement to the GDS and views take under a minute (stitch
  2 s, global route 8 s, detailed route 6 s, final database 4 s, GDS 5 s, pictures 5 s, three
  views 7 s, by the times of their files). The clock tree's time can't be read from its files,
  and its tool steps took 11 s by its log.


Checks
------

``flow/checks/floorplan_check.py`` holds the placed DEF and the flow's settings to these
targets: utilization, keep-outs, the accumulator channel and its mouths, no reserved area
left (the spare pools took its place; release 1.1's placement fails that item), pin sides and
layers, macro orientation and place, routing layers against the specification's top
layer, and that every flop is a scan flop on ``scan_en``. ``make plane-check`` and ``make
top-check`` run it.
