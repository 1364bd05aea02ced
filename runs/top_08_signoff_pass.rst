Top level signed off
====================

The whole sign-off run of the top, ``signoff run signoff/merge_engine.toml --record``, on the
layout of commit 2d2a9f7 (the supply grid of ``top_07``) and the partition whose own whole run
had passed on the same GDS (``plane_08``). It took 18 minutes, 10 of them in drc::

   PASS  slack        42 of 42 items passed, 104 s
   PASS  clocks       16 of 16 items passed, 308 s
   PASS  gatesim      22 of 22 items passed, 325 s
   PASS  power        4 of 4 items passed, 365 s
   PASS  mutants      2 of 2 items passed, 407 s
   PASS  lvs          7 of 7 items passed, 491 s
   PASS  ir           2 of 2 items passed, 504 s
   PASS  drc          3 of 3 items passed, 1083 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS merge_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run wrote the top's rows of ``runs/signoff.csv``. The project's own checks ran on the same
build (``make -o signoff-top check-scan check-xprop check-flat`` and the layout targets of
``check-targets``) and passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_06`` (old grid)
     - this run
   * - Setup slack, func SS / shift SS
     - +124 ps / not recorded
     - +35.0 ps / +341 ps
   * - Hold slack, func FF
     - +9.7 ps
     - +8.8 ps
   * - Clock skew / port skew
     - not recorded
     - 49.1 ps / 8.5 ps
   * - Static drop (limit 2.4%)
     - 8.60%
     - 2.34% (16.4 mV)
   * - Power at the workload
     - 239 mW
     - 239.8 mW
   * - Cells synthesized / placed, all levels
     - 18,036 / 26,755
     - 17,988 / 28,184, 134,221
   * - Mutants caught (all / control)
     - 93% / 100%
     - 90% / 100%
   * - Flat timing, setup SS / hold FF
     - not run on the final netlists
     - +15.9 ps / +8.6 ps

Setup at SS lost 89 ps against ``top_06``. The worst path now runs from a line buffer's read
holding register (``g_overlap[1].u_overlap_add.u_line_buffer.rd_hold[64]``) into the
overlap-add's write word. With the denser M6 and M7 straps the router used those layers less
(9% and 1.5% of their capacity at global route), but whether that lengthened this path was not
traced. The slack still meets, so it was not pursued.

Not checked here: the drop with each partition's current spread over its area, current
density, and timing through the SRAMs, whose views are typical only. Three mutants survive
at the top (numbers 6, 8 and 25 in ``mutants/mutants.csv``), and seven at the partition.
