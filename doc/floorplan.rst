Floorplan
=========

These notes derive the sizes and margins that the layout scripts in ``flow/`` build, for the
partition ``merge_plane`` and the top level ``merge_engine``. The plan behind them is the
Floorplan section of the specification. Sizes and places come from the build of commit
2d2a9f7, whose sign-off runs are ``plane_08`` and ``top_08`` (partition synthesis 29,067
cells, top 17,988), and are the only statement of them in the documents. Placement figures
below come from the runs that they name. Every timing figure runs through the SRAMs'
typical-only views and is an estimate.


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


Partition
---------

The core is sized from the netlist area at the starting utilization, with the height over
width fixed at 1.45. That gives a partition 142.02 um high, so that two partitions and a
channel make a top 298.35 um high, whose lower 65% (under the notch) holds the two line
buffers and the egress logic (195.75 um).

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - netlist area
     - 4,192.9 um\ :sup:`2` of cells and 2,808.9 um\ :sup:`2` of SRAMs
     - 7,001.8 um\ :sup:`2`
   * - core area
     - 7,001.8 / 0.52
     - 13,465 um\ :sup:`2`
   * - core
     - width sqrt(13,465 / 1.45), rounded up to sites, then rows
     - 96.390 x 139.860 um
   * - die
     - core plus 1.08 um on each side
     - 98.550 x 142.020 um (13,996.1 um\ :sup:`2`)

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
     - north, y 96.768 um
   * - pair 1 (``u_wbank1``, ``u_sbank1``)
     - 
     - south, y 3.264 um

- The accumulator block is 8.36 + 19.98 + 16.72 = 45.06 um wide. The channel (x 60.750 to
  80.730 um) holds the read cycle with its holding and tail registers.
- The north and south macros stand 2.16 um (one row halo) in from the core edge. That strip
  has no rows and, with the 1.08 um core margin, is the routing corridor out of the channels'
  outer mouths. With the macros flush with the core edge, the global route estimate found
  114% of capacity under the south weight bank, and 98% with the corridor.
- The band between the north and south macros is 51.5 um high (y 45.26 to 96.77 um) on both
  edges. The row and column engines, the magnitude pipeline and the divider fill it, and the
  pins of both edges enter it.
- Rows are cut 2.0 um beside and 2.16 um above and below every macro. That gives the hold
  buffers at the SRAM pins room and leaves no short row piece without a tap.
- Partial blockages of 40% cover the two inner channel mouths, 6 um on each side of the macro
  edge, in global placement. The legalizer treats them as hard blockages over the taps, so
  placement removes them once the cells are spread, and the floorplan check measures the
  mouths' density instead.
- A soft blockage of 20 x 15 um (300 um\ :sup:`2`) across the channel, halfway between the
  two mouths, keeps room for the alignment reject change beside the write-back logic.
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
     - y 58.5 to 83.5 um
   * - east
     - 20
     - ``merged_ready``, ``merged_valid``, ``merged_tile_start``, ``merged_last_tile``,
       ``merged_sample``
     - y 65.5 to 76.5 um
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
     - 2 x 98.550 + 11.994 by 2 x 142.020 + 11.964, channels rounded down to the grid
     - 209.094 x 296.004 um
   * - array gap
     - room for the overlap-add logic and repeaters to the line buffers
     - 12.042 um
   * - line buffer block
     - 2 x 33.25 + 24.014 by 2 x 84 + 2.16
     - 90.514 x 170.160 um
   * - egress logic
     - below the line buffers
     - 20 um
   * - die
     - bounding rectangle
     - 325.836 x 298.350 um (97,213.2 um\ :sup:`2`)
   * - notch
     - east of the array gap, 4.32 um above the line buffers
     - 92.718 x 102.600 um (28% of width, 34% of height)

- The die is a rectilinear polygon, so the notch holds no rows, cells, pins or wires without
  any blockage.
- The partitions are placed R0 from their abstract (LEF and a Liberty model of one corner,
  written from the placed partition): plane 0 south-west, plane 1 north-west, plane 2
  south-east and plane 3 north-east. The channels are 11.994 um (vertical) and 11.964 um
  (horizontal).
- Each plane's line buffer is in the column of its partition (planes 0 and 1 left, MY; planes
  2 and 3 right, R0) and in its row, so both columns' pins face the 24.0 um overlap-add
  channel.
- Partial blockages of 20% over the partition channels keep the top's own logic out of them
  in global placement, for the feeds to the east column, the clock and repeaters.
- The height under the notch holds the two line buffers and the egress logic: 1.08 + 20 +
  2 x 84 + 2.16 + 4.32 = 195.56 um, rounded up to the rows at 195.75 um, against
  298.35 - 102.60 = 195.75 um.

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
     - y 126.6 to 172.7 um, on the channel between the partition rows
   * - south
     - 70
     - M5
     - ``egress_tready``, ``egress_tvalid``, ``egress_tlast``, ``egress_tuser``,
       ``egress_tdata``, west to east
     - x 263.0 to 298.0 um, under the overlap-add channel

The power grid has M1 and M2 rails, M5 straps (0.12 um, 5.376 um pitch) over the top's own
rows and the line buffers, M6 straps (0.544 um, 2.16 um pitch) that join the partitions' M5
pins, and M7 straps (0.544 um, 1.8 um pitch) that are the top's supply pins and take the SoC
grid's vias. The four partitions draw 200 mW of the top's 239 mW, and the SoC feeds the top
only at via points 40 um apart on M7, so the current of each point spreads over about 1,600
um\ :sup:`2` of M6 and M7. Both layers therefore carry the widest straps they allow, a pair of
nets every 2.16 and 1.8 um, which keeps the top's drop at 2.34% of its 2.4% share
(``top_08``). M7 keeps about a third of its tracks for signals. At a 1.6 um pitch the router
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
     - +26 ps (estimate)
     - 0
     - 56.1%
     - 6.4%
     - no overflow, 15% of capacity, worst spot 100%
   * - top
     - +119 ps (estimate)
     - 0
     - 20.5% of the core that the macros leave
     - 11.4%
     - no overflow, 5% of capacity, worst spot 105%

- The partition's worst paths are inside the row engine's twiddle multiplier and the window
  multiplier: chains of full adders, with little wire.
- The accumulator read cycle (SRAM read, exponent compare, select register) has 62 ps of
  slack, and the write-back into the sum bank 60 ps and into the weight bank 72 ps.
- The top's worst spot in the global route estimate is over the north-west line buffer, next
  to its pins, where the overlap-add logic of the north planes meets the buffer's 512 data
  pins. Only one global routing cell is over 100%.
- Setup slack at placement varies by 10 to 15 ps between runs of different settings.

The top is not yet timed against the routed partition's views.


Partition scan chains
---------------------

The 5,362 scan flops of the partition are stitched after placement, by their places, into the
four chains of ``scan_in[3:0]`` and ``scan_out[3:0]``:

- Chain 0 takes the northern band of flops and chain 3 the southern one. Each band is cut into
  stripes about eight rows (2.16 um) high, an even number of them, and the chain runs east
  along one stripe and west along the next. Both ends of every chain are then near the west
  edge, where its ports are.
- The chains hold 1,340, 1,340, 1,342 and 1,340 flops. SDFH has only QN, so each flop passes
  on the inverse of what it holds. With an even length every chain gives its scan input back
  uninverted at its scan output.
- The wire between flops is 8.9 mm in all, 5.6% of the routed wire.
- ``build/merge_plane/layout/scan_chains.txt`` lists each chain's flops from the scan input on,
  with the inversion of each flop's state against the bit shifted in, for the shift
  simulation.
- Every port gets a buffer. The scan outputs' buffers, which synthesis tied low, are moved to
  the ends of the chains.
- ``scan_en`` reaches 5,362 flops and the 28 clock gates' test enables through a buffer tree of
  12 levels, at most 48 loads a buffer, built by design repair for slew and load.

The layout's repairs leave ``scan_en`` free, so that hold is also repaired on the shift paths.
Sign-off holds it at 0 or 1 in each mode.


Partition clock tree
--------------------

The tree is built on the stitched placement, with the wire values of M5 (19 ohm/um, where the
platform's default for clocks is 51) and its upper levels on M4 and M5. Its skew is bounded at
30 ps. The tree builder gives each SRAM a leaf buffer of its own at the registers' level of
the tree, so the SRAMs stay on the clock while it is built. Taking them off the clock and
hanging them on register leaves afterwards clocked them up to 75 ps late and took 1.5 to 2.5
times the hold buffers (``runs/plane_03_sram_clocks.rst``).

After the tree the constraints are read again with ``clock_tree_built`` set, so that the port
budgets count from the tree's mean arrival. Setup and hold are then repaired at SS and FF in
one session, aiming at 10 ps of slack each. Sign-off finds the same hold slack as the flow's
estimate at FF, and we keep the 10 ps because hold inside a partition reads a few ps worse in
flat timing with the top (``runs/plane_06_hold_margin.rst``).

.. list-table::
   :header-rows: 1

   * - Tree, by sign-off
     - SS
     - TT
     - FF
   * - mean arrival at the registers
     - 284 ps
     - 202 ps
     - 156 ps
   * - largest skew, any corner
     - 18.3 ps
     -
     -
   * - port registers from the mean, largest
     - 7.6 ps (limit 47 ps)
     -
     -
   * - clock slew at the registers
     -
     - 25 ps (limit 60 ps)
     -

The 28 clock gates are reached about 190 ps before their registers, which the gating checks
of their enables pay for. The tree has 423 buffers in 8 to 9 levels.

Hold repair adds about 1,520 buffers. Over half of them end at the SI pin of a scan flop, where
neighbouring flops of a chain sit on different branches of the tree. The others end at
register data inputs and at the SRAMs' inputs, which need 50 ps of hold.


Partition routing
-----------------

Global routing keeps back 25% of M2, 20% of M3 and 10% of M4 and M5 for the detailed router,
since M2 and M3 carry the pin access of the rows. It ends at 21% of capacity with no overflow.
The tightest spot is the corridor under the south-east corner of the south weight bank
(x 58 to 60 um), where the nets of the south accumulator channel leave by its outer mouth, at
100% of what detailed routing can fill. The detailed route is clean: 159 mm of wire (M3 58 mm,
M5 37 mm, M4 33 mm, M2 32 mm) and 299,000 vias. ASAP7 has no antenna rules.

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

Setup slack is at SS and hold slack at FF. The stage figures are the flow's own estimates, the
last row is sign-off on extracted wires. Every figure through the SRAMs rests on their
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
     - +26 ps
     - 0
     -
     - 30,018
     - 4,675 um\ :sup:`2`
   * - clock tree, before repair
     - -3.6 ps
     - -3.6 ps
     - -33.3 ps
     - 30,471
     - 4,754 um\ :sup:`2`
   * - clock tree
     - +21.5 ps
     - 0
     - +10.0 ps
     - 31,158
     - 4,799 um\ :sup:`2`
   * - global route
     - +18.2 ps
     - 0
     - +10.2 ps
     - 31,993
     - 4,849 um\ :sup:`2`
   * - detailed route, extracted
     - +25.8 ps
     - 0
     - +10.1 ps
     - 31,993
     - 4,849 um\ :sup:`2`
   * - sign-off
     - +32.8 ps
     - 0
     - +10.0 ps
     - 32,014
     - 4,849 um\ :sup:`2`

- Utilization is 57.3% (cells, taps and macros over the core), and 6.6% of the cells are SLVT.
- Static drop by sign-off is 0.49% of the supply from the partition's M5 pins, against the
  partition's share of 0.6%. The SRAMs count as the specification states them, so the figure
  is an estimate.
- The stages from the stitched placement to the GDS and views take about two minutes
  (stitch 3 s, clock tree 21 s, global route 14 s, detailed route 8 s, final database 4 s,
  GDS 7 s, pictures 8 s, three views 11 s).


Checks
------

``flow/checks/floorplan_check.py`` holds the placed DEF and the flow's settings to these
targets: utilization, keep-outs, the accumulator channel and its mouths, the change area, pin
sides and layers, macro orientation and place, routing layers against the specification's top
layer, and that every flop is a scan flop on ``scan_en``. ``make plane-check`` and ``make
top-check`` run it.
