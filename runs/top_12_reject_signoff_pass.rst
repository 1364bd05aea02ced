Reject top signed off
=====================

The reject revision's top is the base top's routed layout (``top_08``, the same DEF) timed
with the reject partition's views, and its GDS merged again with the reject partition's GDS
(``plane_10``). Both whole runs were made with ``--record`` and wrote the top's rows of
``runs/signoff.csv``.

First run
---------

The first configuration gave the top a ``[frozen]`` table that started from the base top's
DEF, against a byte copy of that DEF as the revision's layout. The run passed every other
check and failed this one::

   ERROR frozen       0 of 1 items passed, 12 s
           error run: frozen.start is the final layout itself
   SIGNOFF FAIL merge_engine_reject (not signed off): 28 passed; failed: frozen; ...

The sign-off command finds the two by their content, so no copy can stand in for the base.
A trial run of the check against a copy with one comment line added passed with no change
in netlist, placement, clock tree, ports, pins, pin order or outline, which only repeats that
the files are equal. The configuration now names the base top's DEF as the revision's layout.
The second run below had no ``[frozen]`` table. After it, the table came back with its start
at the base top's routed layout before fill (``route_start.def``, written from
``9_route.odb``), which differs from the final layout by the filler cells alone; a run of the
frozen check alone passed netlist, placement and clock tree (3 of 3 items). The clean-checkout
run of the release judges the whole configuration with it.

Second run
----------

The second whole run, 18 minutes with 14 in drc, passed::

   PASS  slack        42 of 42 items passed, 92 s
   PASS  clocks       16 of 16 items passed, 198 s
   PASS  gatesim      24 of 24 items passed, 281 s
   PASS  power        4 of 4 items passed, 333 s
   PASS  mutants      2 of 2 items passed, 386 s
   PASS  drc          3 of 3 items passed, 831 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS merge_engine_reject: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The project's own checks then passed on the same build (``make check-reject``): scan shift
through the top's five chains with the reject partitions in place (chain 1 is 12 flops
longer and keeps its inversion of 0, because each partition's chain 1 gained three flops and
inverts now), four-state reset on RTL and final netlists of both levels, flat timing, and the
layout targets with the drop of both levels together.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (``top_08``)
     - Reject revision
   * - Setup slack, func SS / shift SS
     - +35.0 ps / +341 ps
     - +35.0 ps / +341 ps
   * - Hold slack, func FF
     - +8.8 ps
     - +8.8 ps
   * - Flat timing, setup SS / hold FF (own check)
     - +15.9 ps / +8.6 ps
     - +15.9 ps / +8.6 ps
   * - Static drop, top (share 2.4%)
     - 2.337% (16.36 mV)
     - 2.338% (16.37 mV), against the bound of 2.363% in ``top_11``
   * - Static drop, both levels (3%)
     - 2.908%
     - 2.909%
   * - Power at the workload, with the partitions
     - 239.8 mW
     - 240.0 mW
   * - Cells over all levels
     - 134,221
     - 134,105
   * - Mutants caught (all / control)
     - 90% / 100%
     - 90% / 100%

Not checked here, as for the base: the drop with each partition's current spread over its
area, and timing through the SRAMs, whose views are typical only.
