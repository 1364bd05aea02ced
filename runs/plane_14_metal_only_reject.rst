Metal-only reject revision on the spare cells
=============================================

The alignment reject revision was built as a metal-only change on the spare base of
``plane_13`` (commits 98c04cd and 39c3671): ``eco/reject_rtl.patch`` synthesized on the spare
menu, the netlist patch against the base's routed netlist, the spare stage
(``flow/eco/spare_patch.tcl``), the incremental route of the touched nets and the base's final
stage.

Patch
-----

::

   PATCH endpoints: 5740 in the new netlist, 84 changed, 3 new registers, 31 registers gone
   PATCH cells: 109 new (3 registers), 101 base nets reused, 164 base cells removed
   ECO 80 delay buffers kept in the new paths
   ECO 109 spares used, 8.8 um from their ideal places on average and 21.1 um at most;
       84 replaced cells tied off

The 31 "registers gone" are the base's spare flops, which the reject RTL does not have and
which stay. The patch would have removed 164 cells: the 84 inverters that fed the contribution
registers and 80 delay cells behind them. The spare stage kept the 80 delay cells in the new
paths, so that each ``NOR2x1`` now drives the delay cell that the base's hold repair put
there, and tied the 84 inverters off in place. Spares used, by cell: 86 ``NOR2x1``, 9
``AND2x2``, 4 ``INVx1``, 1 ``INVx3``, 3 ``AO22x1``, 1 ``OR2x2``, 1 ``NAND2x1``, 1 ``BUFx4`` and 3
``SDFHx1``. The flag flops took ``spare_seq_29`` and ``spare_seq_30`` (0.7 and 7.8 um from their
ideal places) and ``spare_pool_181`` (16.9 um).

A first build with the accumulator pool alone placed the sequencer's part of the change in the
spread, 17 to 33 um from its connections (design review, row S1). With the sequencer pool the
worst distance fell from 33.1 to 21.1 um and the mean from 11.4 to 8.8 um, and before the
delay cells were kept the stage tied off all 164 cells.

Checks before routing
---------------------

A copy of ``signoff/merge_plane_reject.toml`` pointed at the patch stage's DEF
(``1_patch.def``, before any routing) passed the sign-off command's ``equiv`` and ``rtl``
checks, with the three flag registers under their spare names. The project's own proof with the
equivalence checker ended without an answer (exit 2) on the routed netlist with spare names
and proved it equal once the three spare flops took their registers' names in a copy
(``flow/eco/name_spares.py``, commit 39c3671).

Route
-----

::

   ECO 239 nets touched, 130 of them had wires
   [INFO GRT-0018] Total wirelength: 4240 um
   [INFO DRT-0199]   Number of violations = 0.

Against the base's final DEF, 152 nets have other wires: the touched ones and 22 others that
the router moved, one of them a clock leaf net (``clknet_leaf_16__05649_``). Sign-off's frozen
check counts 342 nets rerouted. Hold at FF in the partition is the base's (+12.2 ps), so no net
was held as special wiring (design review, row S7).

The partition's GDS differs from the base's in V1 and M2 to M5 and in no other layer
(``flow/eco/layer_diff.py``).

Sign-off
--------

The partition's two reject configurations passed every check but ``record``, which compares
with release 1.1's figures (cells changed 0 against 104, and setup 19.6 ps lower at 943 ps):

::

   PASS  frozen       6 of 6 items passed, 123 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... power_mw=47.446 period_ns=0.943 setup_slack_ns=0.056271 hold_slack_ns=0.012151
            ... cells_touched=0 cells_changed=0
   figures: ... power_mw=49.31 period_ns=0.892 setup_slack_ns=0.020265 hold_slack_ns=0.012151

The frozen check's items ``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline`` and
``clock_tree`` each read 0 changes, with cells added, removed, resized and moved all 0. The
``gatesim`` check ran the reject bench on the final netlist and passed.

The change's own paths on the extracted wires (``change_paths.log``, layout tool's timer), ps:

.. list-table::
   :header-rows: 1

   * - Grade
     - Setup into the change
     - Setup from the flag flops
     - Hold into the change
     - Hold from the flag flops
   * - 943
     - +224.7
     - +224.7
     - +32.8
     - +24.0
   * - 892
     - +173.7
     - +173.7
     - +32.8
     - +24.0

Every one of the 84 rewired register inputs has at least 32.8 ps of hold at FF.

The top's reject configurations could not keep ``base_layers``: a copy with it added failed on
341,185 fillers, which the top's frozen start (the routed layout before fill) lacks. They keep
``netlist``, ``placement``, ``clock_tree``, ``ports``, ``pins``, ``pin_order`` and ``outline``.
