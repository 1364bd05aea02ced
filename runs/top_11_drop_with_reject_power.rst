Static drop with the reject revision's power
============================================

The reject revision keeps the top's layout and grid and adds about 110 gates and three flops
to each partition. Its grid is therefore the base's, and the base must already carry the
revision's current. This record bounds both levels' drop before the revision is built, and
``top_12`` gives the figures that its own sign-off runs measured.

How sign-off feeds a partition
------------------------------

The top's drop analysis gives each partition instance the power of the partition's own
sign-off run and spreads it over the nodes where the top's grid meets the instance's supply
pins. The partition's pins are its vertical M5 straps, one per net every 5.376 um, and the
top's grid holds no node along them except at their crossing with the centre row of the
block, so each partition's whole current enters at one node on each of its 20 pin straps of
a net, all on that row (``top_07`` reads this from ``ir/VDD.current.csv``). The partition's
own run then measures its internal drop from ideal pins.

In silicon the partition draws its current through every M6 crossing along its pin straps,
spread over its area. Feeding the same current at one row puts all of it through the M6 and M7
straps next to that row, and the worst node of a resistive grid is higher for a concentrated
load than for the same load spread out. The analysis is therefore pessimistic for the top's
share, which is the one with the smaller margin. It also sums the partition's own drop (0.57%)
and the top's worst node (2.34%) as if they were at one place, which again errs on the safe
side.

Bound
-----

The revision's logic toggles with the contribution registers that it gates. Its cells are
0.4% of the partition's 30,934, and the partition's power per cell averages 1.6 uW (50.26 mW
in ``plane_08``), so the change adds about 0.2 mW. The bound below takes 1% of the
partition's power (0.5 mW a partition, 2.0 mW at the top) and scales each drop with its
current, since the grid is linear.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Base (``plane_08``, ``top_08``)
     - Bound with the reject revision
   * - partition
     - 0.6%
     - 0.57%
     - 0.576%
   * - top
     - 2.4%
     - 2.34% (239.8 mW)
     - 2.363% (241.8 mW)
   * - both
     - 3%
     - 2.91%
     - 2.94%

Both levels stay within their shares, so the base grid is kept as it is and the ECO starts
from the ``top_08`` layout. The margin at the top stays small (0.04 points at the bound), and
a later change that adds current to the partitions needs a new drop analysis before it is
built.
