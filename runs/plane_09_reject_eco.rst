Reject ECO on the routed partition
==================================

The first build of the alignment reject revision from ``eco/reject_rtl.patch``: synthesis of
the patched partition, the netlist patch against the routed base of ``plane_08`` (the same
final DEF, byte for byte) and the ECO stages of ``flow/eco.mk`` to GDS and views. The whole
stage takes about 90 seconds. Sign-off ran in groups, without the bench, coverage, mutants
and gate simulation, because the revision's testbench patch had not landed.

First run
---------

The patch of commit 8b067da rewired the 84 contribution register inputs and added the three
flag flops, 95 cells in all. The partition's sign-off run (``--only logic,layout,timing,project``)
failed its equivalence check::

   FAIL  equiv        5 of 6 items passed, 186 s
           fail registers: 3 of 5366 registers' next states differ from the synthesised netlist:
             u_sequencer.acc_reject, u_sequencer.current_reject, u_sequencer.previous_reject

The patch had taken base nets wherever their 512-state signature matched. The flag flops'
inputs depend on the first slot of a pass, which holds in one state of 256 of the slot
counter, and a base net that differs from the new logic only in such states showed the same
signature. The layout stages' own estimate also showed the wrong logic, with setup at -50 ps
through ``reject_8`` after placement, where the synthesized netlist met the clock.

Fix
---

Since commit 8776076 a base net is taken, and a net tied, only where it is proved equal over
every state of the leaves of both cones (at most 18 leaves), and the signatures are 2,048
states long, a quarter of them with leaves mostly 1 and a quarter mostly 0. The patch now
copies five more gates (100 cells), and the change's paths met timing in the layout stages
(setup +20.7 ps at placement, the base's own worst path). The rerun passed every group that
ran::

   PASS  equiv        6 of 6 items passed, 81 s
   PASS  frozen       6 of 6 items passed, 78 s
           note: clock_tree: frozen.except allows 3 changes
   PASS  slack        48 of 48 items passed, 82 s
   PASS  drc          3 of 3 items passed, 251 s
   PASS  rtl          7 of 7 items passed, 279 s
   PASS  ir           2 of 2 items passed, 345 s
   PASS  goals        3 of 3 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for merge_plane_reject: run once with --record, and commit it
   figures: ... cells_added=102 cells_removed=84 cells_resized=0 cells_moved=0 nets_rerouted=295

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (``plane_08``)
     - Reject revision
   * - Setup slack, func SS
     - +35.4 ps
     - +35.4 ps
   * - Hold slack, func FF
     - +8.6 ps
     - +8.6 ps (8.565 against 8.579)
   * - Change's own paths, setup SS / hold FF (``change_paths.log``)
     - 
     - +271.6 ps / +23.2 ps
   * - Static drop (share 0.6%)
     - 0.571%
     - 0.571%
   * - Power at the workload
     - 50.26 mW
     - 50.28 mW
   * - Cells added, removed, resized, moved
     - 
     - 102, 84, 0, 0 (goals at most 200 added or resized, 309 moved)
   * - Nets rerouted
     - 
     - 295
   * - Placed cells / synthesized
     - 30,934 / 29,067
     - 30,952 / 29,038

The 102 added cells are 85 NOR2 gates, 97 gates in all with the flag's logic and its
inverter, the 3 flops, and 2 buffers that repair put on the flag's fanout of 84. The 84
removed cells are the inverters that fed the contribution registers. The new cells stand next
to the magnitude and contribution registers, west of the accumulator channel, and one is in
the reserved area. The three flops joined chain 1 (1,343 flops, now inverting at its output).

The own checks ran on the same build: ``make REVISION=reject check-scan check-xprop`` passed
at both levels, and ``check-flat`` and ``check-targets``, pointed at these runs' folders,
gave flat setup +15.9 ps and hold +8.6 ps (the base's) and met every layout target. The top's
share of the drop was not measured, because the top's run had no partition report to read.
The bench on the revision's RTL with the base testbench fails two of its runs
(``random_stalls``), which drive reject flags that the base model ignores, and waits for the
revision's testbench.
