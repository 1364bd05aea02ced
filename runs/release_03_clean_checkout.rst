Release 1.2 from a clean checkout
=================================

``make -j 2 signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit 1829867, with
``build/`` a link to an empty folder. It synthesized and laid out both levels at 892 ps with
their spare cells, signed off each level at both speed grades side by side, ran the project's
own checks, built the metal-only reject revision on the base's spares, and signed off the
reject partition at both grades. The ``--record`` runs wrote ``runs/signoff.csv``, which is
committed from that clone.

The machine's disk filled while the two reject top configurations ran their ``drc`` check,
and both stopped with "No space left on device" before a verdict. Build folders of earlier
releases were deleted, and those two configurations were run again in the same clone, on the
same build, each by its own ``signoff run ... --record``. The project's checks that ``make
signoff`` runs after them (``make check-reject`` and ``make handoff``) were then run by their
own targets. Nothing was built again.

Verdicts
--------

::

   SIGNOFF PASS merge_plane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS merge_plane_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS merge_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS merge_engine_fast: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS merge_plane_reject: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS merge_plane_fast_reject: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS merge_engine_reject: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS merge_engine_fast_reject: 30 passed; not applicable: antenna, rebuilt, faults, record

The last two come from the runs started again after the disk was cleared. The partition's
reject configurations passed ``frozen`` with ``base_layers``, ``ports``, ``pins``,
``pin_order``, ``outline`` and ``clock_tree`` each at 0 changes, cells added, removed, resized
and moved 0 and 342 nets rerouted; the top's passed with 0 of each.

``record`` is not applicable in a recording run.

Own checks
----------

In the make run, on the base revision: scan shift through every chain (partition 4 chains,
1,676 shift cycles; top 5 chains, 7,358), four-state reset on the RTL and final netlists of
both levels, the targets (starting utilization 51.91%, SLVT 6.9% at both levels, channels
11.982 um, drop of both levels 2.591% at 1.06 GHz and 2.699% at 1.12 GHz) and the flat check
(FLAT TIMING PASS), and the proofs of both revisions' routed partitions against their RTL
(equivalent, the reject revision read with its three used spare flops under their registers'
names).

After the reject top runs, ``make check-reject`` in the same clone: scan shift through every
chain of the reject revision (the base's chains, unchanged), four-state reset, the targets
(drop of both levels 2.592% at 1.06 GHz and 2.701% at 1.12 GHz) and the flat check, all
passing, in 16.7 minutes. ``make handoff`` then passed on the base revision ("All checks passed", the models in
sign-off's timer within 2.0 ps of the partition's netlist and 8.0 ps of the top's flat
figures); its reject revision was still running when this record was written.

Flat check, sign-off's timer, every path judged (ps):

.. list-table::
   :header-rows: 1

   * - Revision
     - Setup SS, 943 / 892 ps
     - Hold FF
     - Port paths: setup SS 892, hold FF
   * - base
     - +71.3 / +20.3
     - +10.1
     - +85.6, +25.6
   * - reject
     - +71.3 / +20.3
     - +10.1
     - +85.6, +25.6

Release runs
------------

``signoff run --release``, each with its own ``--out``, in the same clone on the same layouts,
at most three side by side:

::

   SIGNOFF PASS merge_plane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS merge_plane_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS merge_plane_reject: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS merge_plane_fast_reject: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS merge_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release runs of ``merge_engine_fast``, ``merge_engine_reject`` and
``merge_engine_fast_reject`` were still running when this record was written, and no verdict
of theirs is claimed here.
