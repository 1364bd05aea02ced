Partition signed off
====================

Two RTL changes came between the whole run of ``plane_05`` and this one, both from its
report: the checks in the RTL now hold from a random start (gate simulation had stopped at
the first clock edge on them), and the partition's reset register asserts with its pin. The
partition was rebuilt from synthesis to GDS with the same flow, and the whole sign-off was run
twice on it.

The first run failed one item only::

   FAIL  rtl          7 of 8 items passed, 378 s
           fail sync/rst_core_n: the design's JSON says "sync": true, but rst_core_n resets registers only asynchronously

The design file then described the partition's reset as asynchronous, which it now is, and the
second run, on the same GDS, passed::

   PASS  gatesim      22 of 22 items passed
   PASS  slack        48 of 48 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS merge_plane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - plane_05
     - this run
   * - setup slack, func SS
     - +32.8 ps
     - +35.8 ps
   * - hold slack, func FF
     - +10.0 ps
     - +9.6 ps
   * - clock skew / port skew
     - 18.3 / 7.6 ps
     - 13.8 / 4.1 ps
   * - static drop (limit 0.6%)
     - 0.49%
     - 0.52%
   * - power (workload)
     - 50.5 mW
     - 50.1 mW
   * - placed cells / synthesized
     - 32,014 / 29,171
     - 31,071 / 29,067
   * - mutants caught (all / control)
     - 90% / 85%
     - 87% / 85%

The DRC deck ran on 36 of the die's 150 windows (10,660 markers of rules that stock blocks
also break are counted apart and not judged). Power and the static drop take the SRAMs'
power from their Liberty views and the specification's figures, so both are estimates, as is
every timing figure through the SRAMs' typical-only views.
