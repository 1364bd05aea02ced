Floorplan
=========

These notes derive the sizes and margins that the layout scripts in ``flow/`` build, for the
partition ``merge_plane`` and the top level ``merge_engine``. The plan behind them is the
Floorplan section of the specification. The figures below come from the first synthesis of
the RTL (30,001 partition cells, 18,207 top cells) and from placement of those netlists. Every
timing figure runs through the SRAMs' typical-only views and is an estimate.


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
width fixed at 1.45. That gives a partition of about 142.6 um, so that two partitions and a
channel make a top about 299 um high, whose lower 65% (under the notch) holds the two line
buffers and the egress logic (195.75 um).

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - netlist area
     - 4,260 um\ :sup:`2` of cells and 2,809 um\ :sup:`2` of SRAMs
     - 7,069 um\ :sup:`2`
   * - core area
     - 7,069 / 0.52
     - 13,595 um\ :sup:`2`
   * - core
     - width sqrt(13,595 / 1.45), rounded up to sites, then rows
     - 96.876 x 140.400 um
   * - die
     - core plus 1.08 um on each side
     - 99.036 x 142.560 um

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
     - north, y 97.296 um
   * - pair 1 (``u_wbank1``, ``u_sbank1``)
     - 
     - south, y 3.264 um

- The accumulator block is 8.36 + 19.98 + 16.72 = 45.06 um wide. The channel (x 61.236 to
  81.216 um) holds the read cycle with its holding and tail registers.
- The north and south macros stand 2.16 um (one row halo) in from the core edge. That strip
  has no rows and, with the 1.08 um core margin, is the routing corridor out of the channels'
  outer mouths. With the macros flush with the core edge, the global route estimate found
  114% of capacity under the south weight bank, and 98% with the corridor.
- The band between the north and south macros is 52.0 um high (y 45.26 to 97.30 um) on both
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
     - y 58.8 to 83.8 um
   * - east
     - 20
     - ``merged_ready``, ``merged_valid``, ``merged_tile_start``, ``merged_last_tile``,
       ``merged_sample``
     - y 65.8 to 76.8 um
   * - north, south
     - 0
     - 
     - 

The power grid has M1 and M2 rails along the rows, an M4 and M5 ring in the core margin
(0.12 um wide, 0.072 um apart, 0.084 um off the core), and vertical M5 straps (0.12 um wide,
5.376 um pitch) that are the partition's supply pins. The SRAMs' M4 supply bars are joined to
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
     - 2 x 99.036 + 11.988 by 2 x 142.560 + 12.000, channels rounded down to the grid
     - 210.1 x 297.1 um
   * - array gap
     - room for the overlap-add logic and repeaters to the line buffers
     - 12 um
   * - line buffer block
     - 2 x 33.25 + 24.014 by 2 x 84 + 2.16
     - 90.5 x 170.2 um
   * - egress logic
     - below the line buffers
     - 20 um
   * - die
     - 
     - 326.808 x 299.430 um
   * - notch
     - east of the array gap, 4.32 um above the line buffers
     - 92.718 x 103.680 um (28% of width, 35% of height)

- The die is a rectilinear polygon, so the notch holds no rows, cells, pins or wires without
  any blockage.
- The partitions are placed R0 from their abstract (LEF and a Liberty model of one corner,
  written from the placed partition): plane 0 south-west, plane 1 north-west, plane 2
  south-east and plane 3 north-east. The channels are 11.988 um (vertical) and 12.000 um
  (horizontal).
- Each plane's line buffer is in the column of its partition (planes 0 and 1 left, MY; planes
  2 and 3 right, R0) and in its row, so both columns' pins face the 24.0 um overlap-add
  channel.
- Partial blockages of 20% over the partition channels keep the top's own logic out of them
  in global placement, for the feeds to the east column, the clock and repeaters.
- The height under the notch holds the two line buffers and the egress logic: 1.08 + 20 +
  2 x 84 + 2.16 + 4.32 = 195.56 um, rounded up to the rows at 195.75 um, against
  299.43 - 103.68 = 195.75 um.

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
rows and the line buffers, M6 straps (0.288 um, 10.8 um pitch) that join the partitions' M5
pins, and M7 straps (0.544 um, 20 um pitch) that are the top's supply pins and take the SoC
grid's vias. Cuts between M6 and M7 are 0.078 um apart for the V6 spacing rule. Signals route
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
     - +20 ps (estimate)
     - 0
     - 55.9%
     - 5.2%
     - no overflow, 15% of capacity, worst spot 98%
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

Not yet done: scan stitching by location, clock tree, routing, and timing of the top against
the routed partition's views.


Checks
------

``flow/checks/floorplan_check.py`` holds the placed DEF and the flow's settings to these
targets: utilization, keep-outs, the accumulator channel and its mouths, the change area, pin
sides and layers, macro orientation and place, routing layers against the specification's top
layer, and that every flop is a scan flop on ``scan_en``. ``make plane-check`` and ``make
top-check`` run it.
