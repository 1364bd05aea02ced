Hold margin of the partition's repairs
======================================

Sign-off's hold slack at FF on the first routed partition (+10.0 ps) equalled the margin that
the repairs aimed at (10 ps), so the flow's estimate matches sign-off closely. We tried a
margin of 6 ps at the clock tree and at global route, to see how many hold buffers the last
4 ps cost.

Few buffers went. The repair pads ends that meet hold narrowly whatever the margin::

   [INFO RSZ-9495] 1079 endpoints meet hold too narrowly for coupling and variation. They are padded for up to 0.6 % of the area

.. list-table::
   :header-rows: 1

   * - Hold margin
     - Hold buffers
     - Cell area
     - Setup at SS (sign-off)
     - Hold at FF (sign-off)
     - SLVT cells
   * - 10 ps
     - 1,522
     - 4,849 um\ :sup:`2`
     - +32.8 ps
     - +10.0 ps
     - 6.6%
   * - 6 ps
     - 1,408
     - 4,844 um\ :sup:`2`
     - +34.7 ps
     - +7.7 ps
     - 9.8%

Hold inside a block reads 4 to 6 ps worse in flat timing with the top than alone, so the 114
buffers saved are not worth the 2.3 ps of hold. The flow keeps 10 ps. The setup and SLVT
differences come from the repair's sizing, which moves by a few ps from run to run. Only
slack, electrical and clocks were signed off for the 6 ps run.
