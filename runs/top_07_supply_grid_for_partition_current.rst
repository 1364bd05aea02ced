Supply grid sized for the partitions' current
=============================================

``top_06`` left the top's static drop at 8.6% (VDD) and 8.5% (VSS) against its share of 2.4%,
with the SoC's feed points 40 um apart on M7 and each partition drawing the 50.1 mW of its own
run. This run found where the drop lies and changed the grid of both levels.

Where the drop lies
-------------------

The drop analysis writes the current of every segment (``ir/VDD.current.csv``). Each partition's
current enters at one node on each of its 20 M5 pin straps, all on the partition's centre row
(y = 72.114 um in ``u_plane0``), about 3.6 mA a strap. The nearest M6 strap of the same net
crossed each pin strap 2.6 to 2.9 um away, so each node fed two 0.12 um segments::

    M5,64.2070,69.2330,M5,64.2360,72.1140,1.850e-03
    M5,64.2070,74.6730,M5,64.2360,72.1140,1.553e-03

At 0.463 ohm a square that segment alone drops 20 mV, which is the 22.6 mV that the same grid
showed when fed over all its M7 pins. The vias were not the cause: each M5 to M6 crossing has
16 cuts. The rest, about 38 mV, lay in M6 and M7 between the partitions and the feed points,
where M7 (one 0.544 um strap a net every 10 um) dissipated about three times as much as M6.

Fix
---

* Partition: the M5 pin straps are 0.408 um wide instead of 0.12 um, at the same 5.376 um
  pitch. The partition's M5 signal demand was 15% of the layer, and it rose to 18% with 6
  overflowing edges at global route and none after detailed routing.
* Top: M6 straps at 2.16 um pitch instead of 5.4 um, so that an M6 strap crosses each pin strap
  within about 1.1 um, and M7 straps at 1.8 um pitch instead of 10 um. Both stay 0.544 um wide,
  the widest the layers allow.

Three M7 pitches were built on the new partition, each through detailed routing, and their
drop read by sign-off's ``--only power,ir`` with the partitions' power given explicitly (a
scratch configuration, not committed):

.. list-table::
   :header-rows: 1

   * - M7 pitch
     - Drop, worst net
     - Layout (flow's own figures)
   * - 2.0 um
     - 2.43% (VSS), VDD under 2.4%
     - setup +48.6 ps and hold +10.9 ps, congestion not recorded
   * - 1.6 um
     - 2.23%
     - M7 capacity fell to 15% of the old grid's, 5% of the die above 100% at global route,
       hold -2.8 ps at FF after routing
   * - 1.8 um
     - 2.33% (VSS), 2.16% (VDD)
     - 4.8% of the die above 100%, no overflow, no routing violation, setup +28.8 ps and hold
       +9.9 ps

The flow keeps 1.8 um. The margin to 2.4% is 0.07 points, and with the partition's 0.57% the
two levels add to 2.90% of the 3% budget.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_06``
     - this run
   * - Partition M5 pin straps
     - 0.12 um
     - 0.408 um
   * - Top M6 / M7 pitch
     - 5.4 / 10 um
     - 2.16 / 1.8 um
   * - Partition drop (limit 0.6%)
     - 0.52%
     - 0.57%
   * - Top drop (limit 2.4%)
     - 8.60%
     - 2.33%
   * - Partition setup / hold (sign-off)
     - +35.8 / +9.6 ps
     - +35.4 / +8.6 ps

The partition's whole sign-off run passed on the new grid. The top's whole run is recorded in
``top_08``. Not checked: current density (the kit has no limits for it), and the drop with
the partitions' current spread over their area, which the command does not model.
