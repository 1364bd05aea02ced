Flat timing against the partition's own run
===========================================

The flat check (``make check-flat``) gave +15.9 ps of setup slack at SS on the final netlists,
against +35.4 ps in the partition's own sign-off run (``plane_08``). Its worst path starts and
ends in the row engine of ``u_plane1``. This record compares the two analyses of that path
stage by stage.

Clock
-----

The launch clock of ``u_row.b_cos[4]`` is reported 73 ps after the capture clock of
``u_row.product_im_low[28]``, but both branches share the partition's tree down to the leaf
buffers, and common-path pessimism gives 68.5 ps of it back. Inside the partition both
analyses see the same tree to within a picosecond:

.. list-table::
   :header-rows: 1

   * - Point
     - Partition alone (SS)
     - Flat, ``u_plane1`` (SS)
   * - slew at the first clock buffer's input
     - 15.8 ps (the SDC's driving cell)
     - 17.6 ps (the top's leaf buffer)
   * - clock pin to ``b_cos[4]/CLK``
     - 185.1 ps
     - 185.7 ps
   * - clock pin to ``product_im_low[28]/CLK``, early
     - 157.5 ps
     - 158.0 ps
   * - net cost of the clock (skew less common-path credit)
     - 4.5 ps
     - 4.5 ps

So neither the clock-pin transition nor the annotation of the partition's clock nets explains
the difference. The flat run reports no net without parasitics.

Data
----

The data paths differ in two cells only, with the same input pin, input slew and load:

.. list-table::
   :header-rows: 1

   * - Cell
     - Input slew, load
     - Sign-off's timer
     - Layout tool's timer
   * - ``_35812_`` (AO33x2, A1 to Y, fall)
     - 21.1 ps, 2.4 fF
     - 42.1 ps
     - 52.6 ps
   * - ``_40765_`` (AO222x2, A2 to Y, fall)
     - 45.3 ps, 2.4 fF
     - 60.5 ps
     - 70.0 ps

The flat check runs in the layout tool, and sign-off's timing runs in OpenROAD's timer. The
Liberty has one state-dependent arc from A1 to Y for each state of the other inputs of AO33x2;
the worst of them gives 39.97 ps at that slew and load, and 42.1 ps with the 5% derate, which is
what sign-off reports. The layout tool reports 52.6 ps, more than any of the arcs. The same
partition timed alone in the layout tool gives +15.9 ps, exactly the flat figure, and the flat
design timed in OpenROAD's timer (``sta``, same netlists, parasitics and constraints) gives
+37.1 ps on this path.

Cause and decision
------------------

The gap is the two timers' delay calculation for some multi-input AND-OR cells, not the
hierarchy: what reaches the partition's clock pin and how its nets are annotated make no
difference. The flat check stays in the layout tool, which is the more pessimistic of the two
and runs each corner in about half a minute, and its figures are read as a lower bound on
sign-off's. No constraint or layout change follows from it.

.. list-table::
   :header-rows: 1

   * - Analysis
     - Setup WNS at SS, func
   * - partition sign-off run, OpenROAD's timer (``plane_08``)
     - +35.4 ps
   * - partition alone, layout tool
     - +15.9 ps
   * - flat, layout tool (``make check-flat``)
     - +15.9 ps
   * - flat, OpenROAD's timer, the path above
     - +37.1 ps
   * - flat, OpenROAD's timer, whole design
     - +35.0 ps, the top's own worst path of ``top_08``

What was not done: the flat design was timed in OpenROAD's timer at SS in the functional mode
only. The layout tool's delay for these cells was not traced further than the Liberty arcs.
