Integration notes
=================

The burst merge engine (``merge_engine``) is one hard block with a notch at its north-east
corner for the ISP statistics block. It contains four hardened instances of
the partition ``merge_plane`` and 4 line buffer SRAMs of its own. The ports and their
behaviour are in ``doc/interface.rst`` and the design in ``doc/spec.rst``.


Outline and pins
----------------

- The outline is a rectangle with a notch at the north-east corner. Both sizes, from the
  build that the README's figures come from, are in ``doc/floorplan.rst`` (Top). The ISP
  statistics block goes in the notch. The engine has no cells, pins or routing there.
- Ingress (``ingress_*``), both clocks, both resets and the scan ports are on the west edge, on
  M4. Egress (``egress_*``) is on the south edge, near the south-east end, on M5.
- The block routes on M1 to M7. M8 and above are free over the block for SoC routing.


Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Ports timed to it
   * - ``clk_core``
     - 1.06 GHz (0.943 ns)
     - 100 MHz
     - ``ingress_*``
   * - ``clk_isp``
     - 800 MHz (1.25 ns), asynchronous to ``clk_core``
     - 100 MHz
     - ``egress_*``

The SoC may run the two clocks at any phase and from unrelated sources. The block's own
crossings are synchronized inside it. The input and output delays that the block is closed to
are the port budgets in ``doc/spec.rst``.


Resets
------

- ``rst_core_n`` and ``rst_isp_n`` are asynchronous, active low, and each is synchronized
  inside the block in its own domain. They need no synchronizer at the SoC.
- Each must be held low for at least 8 cycles of the slower clock (10 ns in the functional
  mode, 80 ns in scan shift). They may be asserted and released in any order.
- From the moment a reset pin falls, its port stops transferring (``ingress_tready`` or
  ``egress_tvalid`` is 0). The aligner and the ISP back end may keep valid or ready at any
  level meanwhile.
- After a core reset no stripe is open. The aligner must send a configuration beat with
  stripe start before the next stripe's tiles, or they are discarded.
- A reset of one domain alone does not make the ISP back end see part of a block. See the reset
  table in ``doc/interface.rst``.


Power
-----

- The top's supply straps are on M6 and M7. The SoC feeds the block at via points on its M7
  straps on a 40 um grid, and the block's static drop is signed off from those points.
- The static drop inside the block is at most 3% per rail in total, 2.4% for the top and 0.6%
  for a partition. The SoC grid's own drop up to the feed points is outside this figure.
- For the SRAMs we count 6 mW per 256 x 256 (4 in the top), 3 mW per 256 x 64 (2 per
  partition) and 2 mW per 256 x 32 (4 per partition).


Scan
----

- Mux-D scan with ``scan_en`` high during shift. Both clocks shift at 100 MHz, and there is no
  separate capture mode.
- Five chains: ``scan_in[3:0]`` and ``scan_out[3:0]`` are on ``clk_core``, and
  ``scan_in[4]`` and ``scan_out[4]`` on ``clk_isp``. Chain i of the core domain runs through
  the top's own flops and then chain i of ``u_plane0`` to ``u_plane3`` in that order.
- The reset synchronizers are not on any chain.


Hand-off views
--------------

``make handoff`` writes the views for chip integration into ``build/handoff/REVISION/LEVEL/``,
for each revision (``base``, ``reject``) and each level (``merge_engine``, ``merge_plane``).
It then loads every view again and writes what it found into
``build/handoff/REVISION/summary.txt``. The views are build products and are not kept in the
repository. ``make handoff-base`` builds the base revision alone, once its layout is
built, in 40 s (16 s with ``make -j4``). The run is not part of CI.

.. list-table::
   :header-rows: 1
   :widths: 30 38 32

   * - File
     - Contents
     - Written from
   * - ``LEVEL.gds``
     - layout, with the partitions as child cells of the top
     - the level's final GDS, copied
   * - ``LEVEL.lef``
     - abstract: signal pins, supply straps, obstructions
     - partition: its view stage; top: its final database, notch cut out
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing model of the functional mode, one corner each
     - the final database and its parasitics, one corner a session
   * - ``LEVEL.v``
     - final netlist, without fillers and taps
     - partition: its final stage; top: its final database
   * - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - extracted parasitics
     - the final stage's extraction
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode, standing alone
     - the level's SDC, read on the final database and written out
   * - ``LEVEL_pins.csv``
     - pin order: pin, direction, edge, layer, position along the edge (um)
     - the final database

Placement
~~~~~~~~~

- The top's LEF gives the die's bounding box as its ``SIZE``. LEF 5.8 has no other outline
  for a macro, and the kit's technology LEF has no overlap layer, so the notch is shown by the
  obstructions. On every layer up to M7 the obstruction is one ``POLYGON`` along the outline,
  which leaves the notch free on all layers. M8 and above have no obstruction over the block,
  so the SoC's grid can reach the M7 straps and its wires can cross the block.
- A placer that checks overlaps against ``SIZE`` will report the ISP statistics block in the
  notch as an overlap with the engine. That overlap is expected, and it must stay inside the
  notch.
- The top's GDS and timing models already hold the four partitions. Its netlist instantiates
  ``merge_plane``, so the engine's whole netlist is the top's and the partition's together.
  The partition's LEF (obstructions on M1 to M5) and models are needed only to time or place
  a partition on its own.
- The kit has no layout for its SRAMs, so ``fakeram7_256x32``, ``fakeram_256x64`` and
  ``fakeram7_256x256`` are empty cells in the GDS. They take the memories' own layout when
  the SoC's GDS is merged.

Timing models
~~~~~~~~~~~~~

- ``ss`` is SS (0.63 V, 100 C) for setup, ``ff`` is FF (0.77 V, 0 C) for hold and ``tt`` is TT
  (0.70 V, 25 C).
- The models are of the functional mode, with ``scan_en`` at 0. Scan shift is timed at the
  SoC on the netlist and parasitics, with the shift SDC.
- No driving cell is counted into the models' input arcs, so the SoC times its own drivers.
  The top's model holds the partitions through their own models.
- The top's model leaves out the exceptions that end inside the block. Those are the egress
  FIFO's crossings, and no port path passes through them.
- Paths through the SRAMs rest on their typical-only views with a 10% derate, so the models'
  figures on those paths are estimates.

Constraints
~~~~~~~~~~~

- Each SDC holds the clocks, uncertainty, derates, case analysis on ``scan_en``, exceptions,
  input drivers and output loads of ``doc/constraints.rst`` for one mode. It sources no file.
- Every port delay is a number, given against a reference pin (``-reference_pin``). That pin
  is the clock pin of the register whose clock arrival is closest to the mean arrival at the
  level's registers, at both the slow and the fast corner of the final database. An input
  delay of 400 ps therefore means that the input settles 400 ps after the clock edge reaches
  the block's registers, not its clock port. The input and output delays are the time that
  the SoC's side of each port may take, counted that way.
- The reference pins and the exceptions name pins of the final netlist, so an SDC belongs to
  the netlist, parasitics and layout of its own revision.

Parasitics
~~~~~~~~~~

- The kit's extraction rules have one RC model, so the three SPEF files of a level hold the
  same extraction under each corner's name.
- For flat timing, the top's SPEF is read for the top and the partition's with ``-path`` for
  each of ``u_plane0`` to ``u_plane3``.
- The top's SPEF was extracted for timing and holds coupling capacitance as capacitance to
  ground. The partition's keeps its couplings.

Pin order
~~~~~~~~~

One row per signal pin, edge by edge. West and east edges run from north to south, and north
and south edges from west to east, as the pins were placed. An edge is named by the side that
it faces, and the position is y on the west and east edges and x on the north and south
edges, counted from the block's origin. The top has 86 pins on the west edge (M4) and 70 on
the south edge (M5). The partition has 40 on its west edge and 20 on its east edge, all on M4.
Supply pins are the straps of the LEF and are not listed.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Loaded again, and must hold
   * - SDC
     - Read in a session of its own on the final database and the hand-off SPEF, with the slow
       and fast corners. The worst setup slack (slow), the worst hold slack (fast) and the worst
       slack through every port equal those of the project's SDC read the same way. The file
       calls no helper, and no warning names it.
   * - LEF, Liberty, pin order
     - Read into one session with the technology LEF. Every corner's model has exactly the
       LEF's signal pins, and the pin order lists the same pins on the same layers. On each
       layer the obstructions fill the outline and stay inside it, below the level's highest
       routing layer.
   * - Netlist
     - Linked against the cells at SS and the SRAM views, and the top's also against the
       partition's ``ss`` model. Every instance is a library cell.
   * - GDS
     - Read by KLayout: one top cell named after the level, its box equal to the LEF's
       ``SIZE``, the SRAMs and partitions placed, and no empty cell but the SRAMs.

Each check was seen to fail once on a broken input, as listed in the commit that added
``make handoff``.

On the base revision (``make handoff-base`` on commit 4f93f4b) both SDCs of each level and
mode time the final database alike:

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Worst setup slack, project / hand-off SDC
     - Worst hold slack, project / hand-off SDC
   * - ``merge_plane``
     - ``func``
     - +9.146 / +9.146 ps
     - +8.561 / +8.561 ps
   * - ``merge_plane``
     - ``shift``
     - +6773.202 / +6773.202 ps
     - +8.561 / +8.561 ps
   * - ``merge_engine``
     - ``func``
     - +28.763 / +28.763 ps
     - +9.917 / +9.917 ps
   * - ``merge_engine``
     - ``shift``
     - +321.449 / +321.449 ps
     - +9.917 / +9.917 ps

These figures come from the layout tool's timer on the final stage's extraction. Sign-off
extracts again with its own rules and reads +35.4 ps (partition) and +35.0 ps (top) of setup
slack in ``func`` at SS. The partition's +9.1 ps is a path in the row engine
(``u_row.b_cos[4]`` to ``u_row.product_im_low[28]``). With ``scan_en`` left free, as in the
final stage's own report, the partition's worst setup slack is +22.5 ps. We have not traced
either difference.

The reject revision
~~~~~~~~~~~~~~~~~~~

The reject revision changes the partition alone, so its top is the base top's routed layout,
timed with the reject partition's views, and only the top's GDS is merged again. Its sources
are named by three variables:

- ``HANDOFF_PLANE_reject``, the partition's layout folder (by default
  ``build/merge_plane_reject/layout``). It holds ``final.odb``, ``final.v``, ``final.spef``,
  ``final.gds`` and ``views/`` with ``merge_plane.lef`` and the ``ss``, ``tt`` and ``ff``
  Liberty.
- ``HANDOFF_TOP_reject``, the top's layout folder (by default the base top's).
- ``HANDOFF_TOP_GDS_reject``, the top's GDS (by default
  ``build/merge_engine_reject/layout/final.gds``).

Until the reject partition and the top's GDS exist, ``make handoff`` stops and names the
first missing file. ``make handoff-base`` is not affected.


Flat timing
-----------

The block is also timed as one flat design, with the four partitions' netlists and parasitics
in place of their models. ``make check-flat`` does this in sign-off's timer (OpenSTA's
``sta``) on each level's final netlist and the SPEF that the sign-off command extracted, read
as in Parasitics above. It times ``func`` and ``shift`` at SS and FF at both speed grades, with
``CLK_CORE_PERIOD`` at 943 and 892 ps, and fails on negative setup or hold slack in any of
them. Each figure is printed with its grade, mode and corner and kept in
``build/checks/flat/final/summary.json``. ``make check-reject`` runs the same check on the
reject revision.

- One session loads the design for each mode and corner, and reads the constraints once for
  each grade. On the release 1.0 layouts this gave the same figures and worst paths as a fresh
  load for every grade (``runs/top_13_flat_timing_signoff_timer.rst``).
- The ASAP7 clock gates condition their ``GCLK`` arcs on ``ENA`` and ``SE``. With ``scan_en``
  held at 1 the timer passes no clock edge through a gate, so in ``shift`` about 45,000
  endpoints behind the gates go untimed. The check therefore reads copies of the sequential
  Liberty with those conditions taken out, and the same is needed wherever ``shift`` is timed
  in OpenSTA.
- The check fails when a session does not finish, a report or figure is missing, the SPEF
  reader warns, a net with loads has no parasitics, or an endpoint is unconstrained.
- The layout tool times the same inputs beside it as the flow's estimate. Its figures are
  printed next to sign-off's timer's and do not count. It reads some AND-OR cells about 10 ps
  slower (``runs/top_09_flat_timing_gap.rst``). ``make check-flat-estimate`` runs it alone,
  and ``make check-flat-placed`` times the placed databases with estimated wires in it.
