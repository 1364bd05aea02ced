First placement of both levels
==============================

Both levels were placed at full size on their designed floorplans, from the synthesized
netlists of ``plane_01``: the partition on its own, then the top with the placed partition's
abstract and timing view.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS at SS
     - TNS
     - Utilization
     - SLVT
     - Global route estimate
   * - ``merge_plane``
     - +19.8 ps
     - 0
     - 55.9%
     - 5.2%
     - 15% used, worst spot 98%
   * - ``merge_engine``
     - +119 ps
     - 0
     - 20.5% of the core the macros leave
     - 11.4%
     - 5% used, worst spot 105%

The partition's worst paths are inside the FFT twiddle multiplier and the window multiplier,
which is logic rather than wire. In the accumulator the read cycle had +62 ps and the
write-back into the sum bank +60 ps.

The first partition placement had the accumulator banks flush with the north and south core
edges. The global route estimate then showed one spot under the south weight bank at 114%,
because every net of the accumulator channel leaves by its mouths and the rows under the bank
gave them no corridor. The banks were moved in by 2.16 um, and the spot fell to 98%.

Figures through the SRAMs rest on their typical-only views and are estimates.
