Reject partition signed off
===========================

Once the revision's testbench patch had landed, the reject partition's whole run
(``signoff run signoff/merge_plane_reject.toml --record``) ran on the layout of ``plane_09b``,
which the new sources did not change: the patched RTL synthesized to the same netlist, so no
ECO stage ran again. It took 6 minutes and wrote the revision's rows of
``runs/signoff.csv``::

   PASS  bench        15 of 15 items passed, 78 s
   PASS  slack        48 of 48 items passed, 87 s
   PASS  frozen       6 of 6 items passed, 88 s
           note: clock_tree: frozen.except allows 3 changes
   PASS  equiv        6 of 6 items passed, 92 s
   PASS  coverage     15 of 15 items passed, 100 s
   PASS  mutants      2 of 2 items passed, 270 s
   PASS  gatesim      24 of 24 items passed, 288 s
   PASS  drc          3 of 3 items passed, 294 s
   PASS  rtl          7 of 7 items passed, 307 s
   PASS  ir           2 of 2 items passed, 361 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS merge_plane_reject: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (``plane_08``)
     - Reject revision
   * - Setup slack, func SS / shift SS
     - +35.4 ps / +6.78 ns
     - +35.4 ps / +6.78 ns
   * - Hold slack, func FF
     - +8.6 ps
     - +8.6 ps
   * - Clock skew / port skew
     - 11.5 / 5.3 ps
     - 11.5 / 5.2 ps
   * - Static drop (share 0.6%)
     - 0.571%
     - 0.570%
   * - Power at the workload
     - 50.26 mW
     - 50.29 mW (the workload with rejected frames)
   * - Cells added, removed, resized, moved
     - 
     - 102, 84, 0, 0
   * - Nets rerouted
     - 
     - 295
   * - Mutants caught (all / control)
     - 90% / 90% (run on a5d495a)
     - 90% / 90%

Setup and hold keep the base's worst paths, which the change does not touch. The change's
own paths have +271.6 ps of setup at SS and +23.2 ps of hold at FF
(``change_paths.log``). The bench runs include the revision's own reject run, and the
partition bench of ``signoff/merge_plane.toml`` runs from the patched copy. Five mutants
survive (3, 9, 23, 96 and 103 in ``mutants/mutants.csv``).
