Integration notes
=================

The burst merge engine (``merge_engine``) is one hard block with a notch at its north-east
corner for the ISP statistics block. It contains four hardened instances of
the partition ``merge_plane`` and 4 line buffer SRAMs of its own. The ports and their
behaviour are in ``doc/interface.rst`` and the design in ``doc/spec.rst``.


Outline and pins
----------------

- The outline is a rectangle with a notch at the north-east corner. Both sizes, from the
  build that the README's figures come from, are in ``doc/floorplan.rst`` (Top). The ISP statistics block goes in the notch. The engine
  has no cells, pins or routing there.
- Ingress (``ingress_*``), both clocks, both resets and the scan ports are on the west edge.
  Egress (``egress_*``) is on the south edge, near the south-east end.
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


A partition instance
--------------------

The four partitions are placed by the top, R0, in a 2 x 2 array with 12 um channels. Each
instance needs:

- ``clk_core`` from the top's tree on its west edge, balanced with the top's registers at its
  port registers.
- The top's synchronized core reset on ``rst_core_n``, which the partition's own reset
  synchronizer takes again, so that it asserts with the pin and releases on the partition's
  clock.
- Its ``feed_*`` and ``cfg_*`` from registers in the top and its ``merged_*`` into registers
  in the top, with the handshake rules of ``doc/interface.rst``.
- ``scan_en`` and its four chain inputs and outputs.
- The top's M6 and M7 straps over it, joined to its M5 supply pins (0.408 um straps at a
  5.376 um pitch). The whole current of the partition, 50.3 mW at the sustained workload,
  enters through those pins. The partition routes on M1 to M5 only.
- Its LEF, Liberty (functional and scan shift at SS and FF), GDS and netlist views, which the
  partition's own build produces.


Alignment reject
----------------

The aligner's per-frame reject flag goes on ``ingress_tuser`` bit 3 with the first beat of a
frame. The base revision carries it and ignores it, and the later revision drops that frame
from the merge. Both revisions have the same ports, so the aligner can set the flag with
either.
