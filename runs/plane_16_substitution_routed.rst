Substitution case routed and timed
==================================

The substitution case (``make eco-substitution``) caps three spare kinds below what the reject
change needs, so that the spare stage must place 14 of the 109 new cells on spares of other
kinds. Until now it stopped after the sign-off command's ``equiv`` check on the patched DEF, so
the substitutes' wires and the change's paths through them were never timed. We took the case
through the revision's own route and final stages and timed the change in sign-off's timer at
both grades.

The build was the release 1.3 base as ``make -j 2 plane-final top-final`` left it at commit
6ebabbe, with commit 9b51a79 on top. That commit gives the stage rules of ``flow/eco.mk`` the
layout folder as an argument, adds the case's route, final, moved-net, GDS and layer rules and
its two sign-off runs, and adds ``flow/eco/change_slack.py``, which reads the change's paths
from sign-off's slack tables.

Runs
----

From an empty case folder, ``make eco-substitution`` took 377 s:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Spare stage, own kinds only (stops) and with substitutes
     - 2 s
   * - ``equiv`` on the patched DEF
     - 26 s
   * - Held route, final stage, change paths in the layout tool, moved nets, GDS
     - 19 s
   * - Layer comparison with the base's GDS
     - 80 s
   * - Sign-off at 0.943 ns, ``--only frozen,equiv,routing,drc,slack``
     - 168 s
   * - Sign-off at 0.892 ns, ``--only slack``
     - 81 s
   * - Change paths from sign-off's slack tables
     - 1 s

For comparison we built the revision without caps on the same base (``make
build/merge_plane_reject/layout/change_paths.log`` with its moved nets and layers, 112 s) and
ran ``signoff run signoff/merge_plane_reject.toml --only slack`` and the same for
``merge_plane_fast_reject`` on it by hand (85 and 84 s), then ``flow/eco/change_slack.py`` on
those two folders.

Route
-----

::

   ECO 240 nets touched, 131 of them had wires
   ECO 35161 nets held, 444 of them clock nets
   [INFO GRT-0018] Total wirelength: 4615 um
   [INFO DRT-0199]   Number of violations = 0.
   NETS 237 with other pins, 237 of them with other wires
   NETS 0 with the same pins and other wires, 0 of them clock nets

The GDS differs from the base's in V1 to V4 and M2 to M5 only. Sign-off's frozen check counts
321 nets rerouted, with ``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline`` and
``clock_tree`` at 0 changes and cells added, removed, resized and moved all 0.

Sign-off
--------

::

   PASS  frozen       6 of 6 items passed, 56 s
   PASS  equiv        6 of 6 items passed, 54 s
   PASS  routing      6 of 6 items passed, 105 s
   PASS  drc          3 of 3 items passed, 166 s
           note: the deck ran on 36 of the die's 150 windows; --seed draws others
   PASS  slack        48 of 48 items passed, 79 s
   figures: wire_length_um=1.5746e+05 period_ns=0.943 setup_slack_ns=0.066637 hold_slack_ns=0.012452
   PASS  slack        48 of 48 items passed, 80 s
   figures: period_ns=0.892 setup_slack_ns=0.023492 hold_slack_ns=0.012452

The change in sign-off's timer (``build/eco_spares/change_slack.txt``)::

   CHANGE 943 ps, func setup at SS: +171.6 ps into the change (u_accumulator.contrib_im[22]$_DFF_P_/D from spare_5_9/QN)
   CHANGE 892 ps, func setup at SS: +120.6 ps into the change (u_accumulator.contrib_im[22]$_DFF_P_/D from spare_5_9/QN)
   CHANGE 892 ps, func hold at FF: +20.1 ps into the change (u_accumulator.contrib_e[0]$_DFF_P_/D from u_magpow.c_e[0]$_DFF_P_/QN)
   SUBSTITUTE 892 ps, func setup at SS: reject_8 AND2x2 as spare_12_12 OA21x2, +151.5 ps at spare_5_9/D
   SUBSTITUTE 892 ps, func setup at SS: reject_163 NOR2x1 as spare_5_11 AOI22x1, +311.8 ps at u_accumulator.contrib_w[12]$_DFF_P_/D
   SUBSTITUTE 892 ps, func hold at FF: reject_163 NOR2x1 as spare_5_11 AOI22x1, +63.8 ps at u_accumulator.contrib_w[12]$_DFF_P_/D

Figures
-------

In ps, sign-off's timer unless the row says otherwise. The case before this work is the
release 1.3 record in the ECO notes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Case before
     - Revision, no caps
     - Case routed
   * - Spares used, substitutes among them
     - 109, 14
     - 109, 0
     - 109, 14
   * - Nets with the same pins and other wires
     - not routed
     - 0
     - 0
   * - Nets rerouted (sign-off's figure)
     - not routed
     - not run
     - 321
   * - Setup into the change at SS, 0.943 / 0.892 ns
     - not timed
     - +167.5 / +116.5
     - +171.6 / +120.6
   * - Hold into the change at FF, from the spare flops
     - not timed
     - +19.6, +29.5
     - +20.1, +31.6
   * - Worst register reached by a substitute, setup at 0.943 / 0.892 ns, hold
     - not timed
     - no substitute
     - +202.5 / +151.5, +63.8
   * - The same change paths in the layout tool's timer, setup 0.943 / 0.892 ns, hold
     - not timed
     - +159.2 / +108.2, +20.1
     - +163.3 / +112.3, +20.7
   * - Partition setup at 0.943 / 0.892 ns, hold at FF
     - not timed
     - +66.6 / +23.6, +13.1
     - +66.6 / +23.5, +12.5

The substitutes cost the change nothing. Its worst path is the reject flag's fanout from
``spare_5_9`` to the contribution registers in both builds, and no substitute lies on it. The
case's setup reads 4 ps better than the revision's, since the capped run placed a few cells on
other spares and the router took other ways. Sign-off's timer reads the change's setup 8.3 ps
better than the layout tool's in both builds, as on the rest of the partition (``plane_11``).
The revision's figures in the layout tool repeat those of ``plane_15`` exactly, so the new
stage rules build the revision as before.

Not checked
-----------

- ``drc`` sampled 36 of 150 windows. Another draw (``--seed``) was not run.
- ``lvs``, ``antenna``, ``power``, ``ir``, ``goals``, the other timing checks and the top were
  not run on the case, and the revision's frozen and route checks were not run in this build.
- The case's partition hold is 0.7 ps lower than the revision's on an untouched scan path
  (``tail_b_weight[9]`` to ``rd_hold[15]/SI``), whose wires are held. The cause was not traced.
- The substitute figures are the worst path into each register that a substitute reaches. That
  bounds every path through the substitute, but the substitute's own path was not reported.
