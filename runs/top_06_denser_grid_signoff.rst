Denser supply grid and the partitions' power
============================================

The top's M6 straps now stand 5.4 um apart and its M7 straps 10 um apart, both 0.544 um wide,
as ``top_05`` found. The rest of the flow is unchanged. Global routing found no overflow (the
tightest spot 116% beside the south-west line buffer's pins, 0.3% of the die over 100%), and
detailed routing ended with no violation.

The partition's own whole run had passed on the same GDS by then, so this run was the first to
count the partitions' power (50.1 mW each, 239 mW for the top in all).

.. list-table::
   :header-rows: 1

   * - Check
     - ``top_05``
     - ``top_06``
   * - setup WNS (SS), hold WNS (FF)
     - +73 ps, +9.5 ps
     - +124 ps, +9.7 ps
   * - cells, cell area
     - 26,567, 4,323 um\ :sup:`2`
     - 26,755, 4,370 um\ :sup:`2`
   * - drc, lvs, routing
     - pass
     - pass
   * - levels
     - fail (partition run not yet passed)
     - pass
   * - ir, fed over all M7 pins
     - 2.1% (top's own power)
     - 3.22% (22.6 mV at ``u_plane0``)
   * - ir, points 40 um apart
     - 2.15% (top's own power)
     - 8.60% (60.2 mV at ``u_plane0``)

With the configuration that the layout needs (reset registers under their new names,
``u_plane0/scan_in`` held at 0 and the 40 um points as sources), equiv, rtl and crossings
passed and ir failed::

    FAIL  ir   fail drop/VDD: 8.5966 % (at most 2.4), 60.2 mV at u_plane0 (61.631, 72.114)
               fail drop/VSS: 8.4936 % (at most 2.4), 59.5 mV at u_plane0 (61.458, 72.114)

The worst point is the centre of each partition, where the analysis puts the block's whole
current into one node on two 0.12 um M5 pin straps. Spread over the partition's pin straps, as
in ``top_05``, the same grid reads 4.2% with points 40 um apart both ways and 1.4% with points
on every M7 strap of a net along SoC straps 40 um apart. The drop stays open until the SoC's
grid is settled. The line buffers, the top's own cells and timing are not affected by it.
