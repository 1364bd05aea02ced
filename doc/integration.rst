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
- The outline, pin positions, pin order and pin layers of both levels are release 1.3's and
  stay so until a release states a change. ``make signoff`` compares both hand-off LEFs with
  references drawn from release 1.3's build (``tests/cases/outline``).


Release commit
--------------

Take the commit that the README's Status section declares for a release. It carries the
record run's ``runs/signoff.csv``, so a plain ``make -j 2 signoff`` on a clean checkout of it,
without flags, signs off all eight configurations with the record check and runs the own
checks and ``make handoff`` on both revisions; the README names the run that confirmed this.
Another commit, earlier or later on main, is not that release even when it builds the same
layouts: if its ``runs/signoff.csv`` holds other figures, its own record check can fail on them.


Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Ports timed to it
   * - ``clk_core``
     - 1.06 GHz (0.943 ns) or 1.12 GHz (0.892 ns), by speed grade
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
repository. ``make handoff-base`` builds the base revision alone, once its layout is built.
The run is not part of CI. In the run described under Checks below, both revisions took 46 s
with ``make -j4`` and 151 s without it, from an empty hand-off folder.

One layout of each level and revision serves both speed grades. The table gives the grade,
mode and corner that each file serves.

.. list-table::
   :header-rows: 1
   :widths: 30 34 12 12 12

   * - File
     - Contents and source
     - Grade
     - Mode
     - Corner
   * - ``LEVEL.gds``
     - layout, with the partitions as child cells of the top, copied from the level's final
       GDS
     - both
     - both
     - all
   * - ``LEVEL.lef``
     - abstract with signal pins, supply straps and obstructions, from the partition's view
       stage and the top's final database (notch cut out)
     - both
     - both
     - all
   * - ``LEVEL_func_ss.lib``, ``LEVEL_func_tt.lib``, ``LEVEL_func_ff.lib``
     - timing model, one session each, from the final database and the hand-off SPEF
     - both
     - functional
     - ss, tt, ff
   * - ``LEVEL_shift_ss.lib``, ``LEVEL_shift_tt.lib``, ``LEVEL_shift_ff.lib``
     - timing model, written the same way
     - both
     - scan shift
     - ss, tt, ff
   * - ``LEVEL.v``
     - final netlist without fillers and taps, from the partition's final stage and the top's
       final database
     - both
     - both
     - all
   * - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - extracted parasitics: the partition's copied from the final stage, the top's from
       sign-off's extraction of the routed top
     - both
     - both
     - ss, tt, ff
   * - ``LEVEL_func_943.sdc``
     - constraints standing alone, from the level's SDC read on the final database
     - 1.06 GHz
     - functional
     - all
   * - ``LEVEL_func_892.sdc``
     - the same at the faster grade's period
     - 1.12 GHz
     - functional
     - all
   * - ``LEVEL_shift.sdc``
     - the same for scan shift
     - both
     - scan shift
     - all
   * - ``LEVEL_pins.csv``
     - pin order (pin, direction, edge, layer, position along the edge in um), from the final
       database
     - both
     - both
     - all

Each Liberty file holds a library named after the file (``merge_engine_shift_ff`` in
``merge_engine_shift_ff.lib``), so the models of both modes can be loaded into one session.

Speed grades
~~~~~~~~~~~~

- ``clk_core`` runs at 0.943 ns in the 1.06 GHz grade and at 0.892 ns in the 1.12 GHz grade.
  ``clk_isp``, scan shift and every other target are the same in both. The layout is built at
  0.892 ns.
- The timing models serve both grades. A model holds the delays and checks between the clock
  pins and the ports, and these come from the cells and wires of the final database, not from
  the period. ``make handoff`` writes each functional model again with ``clk_core`` at the
  other grade's period and requires the same arcs and values.
- The ``minimum_period`` arc of ``clk_core`` gives the shortest period that the level's own
  register paths allow at that corner, with the 30 ps setup uncertainty and the 5% OCV of the
  constraints, in the layout tool's timer. It is the same at both grades too, and the SoC's
  timer checks it against the grade's period.
- The top's minimum period covers the top's own paths and its paths through the partitions'
  ports. Paths inside a partition are in the partition's model only, so the engine's shortest
  period is the larger of the two levels' figures.
- The functional SDC is written for each grade. Besides the period of ``clk_core``, the
  partition's port delays follow the period, because each side of a registered boundary gets
  half of what the period leaves after the top's wire (496 ps at 0.892 ns, 521.5 ps at
  0.943 ns). The top's port delays are the specification's and the same in both grades.
- Scan shift runs both clocks at 100 MHz in either grade, so one shift SDC serves both.
  ``make handoff`` writes it again at the other grade's period and requires the same file.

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
- The ``func`` models hold ``scan_en`` at 0 and the ``shift`` models at 1, each by case
  analysis, so ``scan_en`` has no arc in either mode.
- Each model is written in a session of its own with one corner's libraries, because a
  session with several corners loaded can give the fast model the slow corner's
  clock-to-output delays.
- No driving cell is counted into the models' arcs, so the SoC times its own drivers. The
  model script stops if the SDC still sets one, since the clock port's driver would be counted
  into every arc.
- The top's model holds the partitions through the partition's model of the same mode and
  corner.
- The top's model leaves out the exceptions that end inside the block. Those are the egress
  FIFO's crossings, and no port path passes through them.
- Paths through the SRAMs rest on their typical-only views with a 10% derate, so the models'
  figures on those paths are estimates.

The functional and shift models of a level have the same arcs at every port. The kit's scan
flop checks both its data and its scan input whatever its scan enable is, so holding
``scan_en`` at 0 or 1 takes no check away, and every port is registered next to its pin. The
functional models therefore time ``scan_in`` and ``scan_out`` too, and the shift models time
the data ports too. The two modes differ only on the clock pins: the pulse widths of both
levels, and the clock tree paths and minimum period of the top. On the 1.12 GHz layout the
partition's minimum period of ``clk_core`` at ``ss`` is 874.6 ps in both modes, and the top's
is 825.2 ps in ``func``.

Some ports have no arc in either mode:

- ``ingress_tlast`` and ``ingress_tuser[1]`` of the top, and ``feed_tile_start``,
  ``feed_frame_start`` and ``feed_sample[15:14]`` of the partition, because no logic in the
  level's netlist reads them.
- ``egress_tdata`` bits 16p + 15 and 16p + 14, which are tied low.

Constraints
~~~~~~~~~~~

- Each SDC holds the clocks, uncertainty, derates, case analysis on ``scan_en``, exceptions,
  input drivers and output loads of ``doc/constraints.rst`` for one mode and, in the
  functional mode, one grade. It sources no file.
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
       and fast corners and, at the top, the partition's models of the SDC's mode. The worst
       setup slack (slow), the worst hold slack (fast) and the worst slack through every port
       equal those of the project's SDC read the same way at the same period. The file calls
       no helper, and no warning names it. A functional SDC gives ``clk_core`` the period in
       its name, and the shift SDC written at the other grade's period is the same file.
   * - LEF, Liberty, pin order
     - Read into one session with the technology LEF. Every model of both modes and three
       corners has exactly the LEF's signal pins, and the pin order lists the same pins on the
       same layers. On each layer the obstructions fill the outline and stay inside it, below
       the level's highest routing layer.
   * - Timing models
     - Each library is named after its file and holds one cell named after the level, at its
       corner's supply and temperature. Every corner of a mode has the same arcs, and every
       clock-to-output and clock tree delay falls from ``ss`` to ``tt`` to ``ff``. In the shift
       models every scan input has setup and hold arcs and every scan output a clock-to-output
       arc. Each functional model written again at the other grade's period equals the
       hand-off one to 0.001 ps. The model script stops on a driving cell in the SDC.
   * - Timing models in sign-off's timer
     - The functional models of ``ss`` and ``ff`` are read in sign-off's timer (OpenSTA's
       ``sta``) around a wrapper that holds the level once, with each grade's SDC less its
       reference pins and the exceptions on inner objects. Each port's arcs, counted from the
       clock pin, are compared with the same paths timed on the netlist (see Models in
       sign-off's timer below). A model arc may be at most 2 ps more optimistic in the
       partition and 8 ps at the top. Every port with a path has an arc, and the other way
       round, and the arcs are the same at both grades.
   * - Netlist
     - Linked against the cells at SS and the SRAM views, and the top's also against the
       partition's ``func_ss`` model. Every instance is a library cell.
   * - GDS
     - Read by KLayout: one top cell named after the level, its box equal to the LEF's
       ``SIZE``, the SRAMs and partitions placed, and no empty cell but the SRAMs.

Each check was seen to fail once on a broken input, as listed in the commits that added it.

We ran ``make handoff`` on the layouts of runs ``plane_12`` and ``top_14``, which were closed
at 0.892 ns. Every check passed on both revisions. On the base revision both SDCs of each
level, mode and grade time the final database alike:

.. list-table::
   :header-rows: 1

   * - Level
     - SDC
     - Worst setup slack, project / hand-off SDC
     - Worst hold slack, project / hand-off SDC
   * - ``merge_plane``
     - ``func_943``
     - +68.378 / +68.378 ps
     - +4.812 / +4.812 ps
   * - ``merge_plane``
     - ``func_892``
     - +17.378 / +17.378 ps
     - +4.812 / +4.812 ps
   * - ``merge_plane``
     - ``shift``
     - +6698.865 / +6698.865 ps
     - +4.812 / +4.812 ps
   * - ``merge_engine``
     - ``func_943``
     - +104.240 / +104.240 ps
     - +11.153 / +11.153 ps
   * - ``merge_engine``
     - ``func_892``
     - +53.240 / +53.240 ps
     - +11.153 / +11.153 ps
   * - ``merge_engine``
     - ``shift``
     - +370.940 / +370.940 ps
     - +11.153 / +11.153 ps

The reject revision gives the same setup figures within 0.2 ps and a partition hold slack of
+3.477 ps. The models agree, with a minimum period of ``clk_core`` at ``ss`` of 874.622 ps in
the partition's model and 825.239 ps in the top's, below both grades' periods.

These figures come from the layout tool's timer on the final stage's extraction. Sign-off
extracts again with its own rules and reads, at 0.892 ns, +24.9 ps (partition) and +78.4 ps
(top) of setup slack in ``func`` at SS, and +3.0 ps and +11.3 ps of hold at FF. The partition's
gap in setup comes from the layout tool's extraction and from its slower OR-AND cells, which
``runs/plane_11_timer_correlation.rst`` traces on release 1.0's layout. Hold goes the other
way: the layout tool's +4.8 ps in the partition is 1.8 ps above sign-off's figure.

Models in sign-off's timer
~~~~~~~~~~~~~~~~~~~~~~~~~~

A model's arcs count from its clock pin: the setup and hold time of each input against the
clock that captures it, and the slowest and fastest delay from the clock pin to each output.
``make handoff`` reads the functional models of ``ss`` and ``ff`` in sign-off's timer and
compares every port's arcs with the same paths timed on the netlist in the same timer:

- The partition's reference is its hand-off netlist and SPEF, timed with the project's SDC at
  both grades. The models were written from the same netlist and extraction, so only the model
  writer lies between the two, and 2 ps is allowed.
- The top's reference is the flat check's session of the same revision, which writes the port
  arcs before its grades. It reads sign-off's extraction of both levels and the partitions as
  netlists, where the top's models come from sign-off's extraction of the top with the
  partitions' models inside, so the partitions' models and extraction lie between the two, and
  8 ps is allowed, the hold uncertainty of the constraints. Up to release 1.2 the top's models
  came from the layout's own extraction. With release 1.3's longer clock tree (about 600 ps at
  ``ss``) that put ``scan_out[4]`` 9.2 ps and ``scan_in[4]`` 9.1 ps on the optimistic side,
  and the check failed. From sign-off's extraction the worst is 3.4 ps (``scan_out[0]``
  ``output_min`` at ``ss``) in the hand-off of run ``release_04``.

The model's session reads each grade's hand-off SDC without its reference pins, which lie
inside the block, so there the budgets count from the clock port. The arcs do not depend on
the budgets. An SoC that times the block from its models must add the block's mean clock
arrival to the top's port budgets, since they count from it. The flat check measures it on the
top's own registers: 445.4 ps for ``clk_core`` and 243.5 ps for ``clk_isp`` at SS, 273.6 ps
and 166.0 ps at FF.

On the 1.12 GHz layouts (runs ``plane_12`` and ``top_14``) both revisions passed. The figures
are the model's arc less the netlist's, in ps, over every port with a path, and the same at
both grades (``runs/top_15_flat_ports_and_handoff_models.rst``):

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Input setup
     - Input hold
     - Clock to output, slowest
     - Clock to output, fastest
     - Most optimistic arc
   * - ``merge_plane``
     - ``ss``
     - -0.31 to +0.04 (-0.56 to +0.26)
     - -0.07 to +0.18 (+0.04 to +0.22)
     - +0.30 to +0.50
     - -0.30 to -0.10
     - 0.32 ps, ``rst_core_n`` setup (0.56 ps, ``scan_in[2]``)
   * - ``merge_plane``
     - ``ff``
     - -0.07 to +0.09 (-0.12 to +0.10)
     - -0.08 to +0.17 (-0.07 to +0.16)
     - +0.10 to +0.30 (+0.20 to +0.30)
     - 0.00 to +0.10
     - 0.10 ps, ``merged_sample[0]`` fastest (0.12 ps, ``feed_sample[10]`` setup)
   * - ``merge_engine``
     - ``ss``
     - +1.83 to +9.83
     - -7.91 to +10.17
     - -2.10 to +10.80
     - -1.90 to +7.90
     - 7.91 ps, ``scan_in[0]`` hold
   * - ``merge_engine``
     - ``ff``
     - +1.61 to +5.92
     - -5.77 to +3.72
     - -3.70 to +3.40
     - -3.10 to +3.00
     - 5.77 ps, ``scan_in[0]`` hold

Figures in parentheses are the reject revision's where they differ. The top's arcs differ
between the revisions only on ``scan_out[3:0]``, which the partitions drive, by 0.2 ps at most.
A flat session on the layout's own
extraction (func, SS, base revision) put the top's models within 0.40 ps on the optimistic
side, so the top's spread is the difference between the two extractions. The reset inputs are
not compared: their paths are bounded by ``set_max_delay`` rather than by a check, and neither
side has an arc for them.

The reject revision
~~~~~~~~~~~~~~~~~~~

The reject revision changes the partition alone, and there in the metal layers only: it is
made on the base partition's spare cells, with the same cells in the same places, fill
included (Alignment reject ECO, section Metal-only change). It shares the base's base layers,
so it can follow the base as a respin of the metal masks. A layer-by-layer comparison of the two
partitions' GDS (run ``plane_14``) finds V1, M2, V2, M3, V3, M4, V4 and M5 changed, and M1,
V0 and every layer below them identical. M6 and above carry no partition wiring. The top's
logic and layout do not change, so its top is the base top's routed layout, timed with the
reject partition's views, and only the top's GDS is merged again. Its sources are named by
three variables:

- ``HANDOFF_PLANE_reject``, the partition's layout folder (by default
  ``build/merge_plane_reject/layout``). It holds ``final.odb``, ``final.v``, ``final.spef``,
  ``final.gds`` and ``views/merge_plane.lef``.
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

- Every path is judged, those that start or end at the top's ports included. The top's port
  budgets count from the register nearest the mean clock arrival at the top's own registers,
  as in the top's own sign-off, where the partitions are models. In the flat session the mean
  over every register would take in the partitions' registers, which arrive later, so the
  session measures the mean over the top's registers itself and hands the register nearest it
  to the constraints (``doc/constraints.rst``). On the 1.12 GHz layouts it picks registers
  within 0.01 ps of the top's own sign-off's, and the worst port paths agree with that run
  within 1.1 ps (``runs/top_15_flat_ports_and_handoff_models.rst``).
- With ``--port-reference all`` the check takes the mean over every register instead. On the
  reject revision this moves the ``clk_core`` budgets by about 26 ps at FF, and the check
  fails, as it did in release 1.1, on ``scan_in[3]`` at -0.33 ps of hold (func, FF, 892 ps),
  where the top's own figure is +26.0 ps.
- The check also fails when a session names no register of the top's own for a clock.
- Each session also writes the top's port arcs, before any budget has a reference pin, for the
  hand-off check (Models in sign-off's timer above), and the worst slack through each port of
  each grade. The timer crashed while listing paths that start at a port whose budget has a
  reference pin, so the port figures are read at the ports.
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
  printed next to sign-off's timer's and do not count. With ``scan_en`` held by case analysis
  it reads some AND-OR cells about 10 ps slower (``runs/top_09_flat_timing_gap.rst``,
  ``runs/plane_11_timer_correlation.rst``). ``make check-flat-estimate`` runs it alone,
  and ``make check-flat-placed`` times the placed databases with estimated wires in it.
