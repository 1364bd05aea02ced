Release 1.3 from a clean checkout
=================================

``make -j 2 signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit 714d446, with
``build/`` a link to an empty folder. It synthesized and laid out both levels at 892 ps with
the pass-type clock gates and the spare cells, signed off each level at both speed grades side
by side, ran the project's own checks, built the metal-only reject revision on the new base's
spares, signed off its partition and top at both grades, ran the reject revision's checks and
wrote the hand-off views of both revisions. The ``--record`` runs wrote ``runs/signoff.csv``,
which is committed from that clone. Nothing was run again by hand.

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

``goals`` passed in every configuration, with ``power_mw`` among them:

.. list-table::
   :header-rows: 1

   * - Configuration
     - power_mw
     - Goal
   * - ``merge_plane`` / ``_reject``
     - 45.251 / 45.319
     - 45.5
   * - ``merge_plane_fast`` / ``_reject``
     - 46.990 / 47.061
     - 47.25
   * - ``merge_engine`` / ``_reject``
     - 208.498 / 208.782
     - 210.0
   * - ``merge_engine_fast`` / ``_reject``
     - 215.600 / 215.901
     - 217.0

The partition's reject configurations passed ``frozen`` with ``base_layers``, ``ports``,
``pins``, ``pin_order``, ``outline`` and ``clock_tree`` each at 0 changes, cells added,
removed, resized and moved 0 and 323 nets rerouted; the top's passed with its netlist,
placement, clock tree, ports, pins, pin order and outline at 0 changes.

Own checks
----------

On the base revision: scan shift through every chain, four-state reset, the targets (starting
utilization 51.98%, SLVT 7.2% and 6.0%, channels 11.988 um, drop of both levels 2.455% at
1.06 GHz and 2.556% at 1.12 GHz) and the flat check (FLAT TIMING PASS: setup +75.4 / +24.4 ps
at 943 / 892 ps, hold +9.9 ps, port paths +93.3 ps setup and +17.1 ps hold, over 6,554
``clk_core`` registers of the top, as many as sign-off's top run counts), and the proof of the
routed partition against its RTL. On the reject revision (``make check-reject``): scan shift
through every chain, four-state reset, the targets (drop of both levels 2.458% at 1.06 GHz and
2.559% at 1.12 GHz) and the flat check (FLAT TIMING PASS: setup +74.6 / +23.6 ps, hold +9.9 ps,
port paths as in the base), and the proof of the reject partition against its RTL.

The last step, ``make handoff``, failed on both revisions: the top's timing models were 9.07 ps
(``scan_in[4]`` hold) and 9.20 ps (``scan_out[4]`` slowest output) optimistic at ``ss`` against
the flat check's arcs, over the 8 ps that the check allows, so ``make signoff`` ended with an
error after every sign-off run and own check had passed. The top's models had been written
from the layout tool's extraction, whose difference from sign-off's grows with the top's
longer clock tree. Commits 0e421a9 and 97d8946 take the top's hand-off SPEF, and the models
written from it, from sign-off's extraction of the routed top. ``make handoff`` of commit
97d8946, in the same clone on the same build, then passed on both revisions ("All checks
passed"), with the top's models within 3.4 ps (``scan_out[0]`` fastest output at ``ss``) and
the partition's within 0.81 ps of the netlist.

Release runs
------------

``signoff run --release``, each with its own ``--out``, in the same clone on the same layouts,
at most two side by side with each other and with the make run's later steps:

::

   SIGNOFF PASS merge_plane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS merge_plane_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS merge_plane_reject: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS merge_plane_fast_reject: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS merge_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS merge_engine_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS merge_engine_reject: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS merge_engine_fast_reject: 31 passed; not applicable: antenna, rebuilt, faults

Each took 15 to 29 minutes beside another run (882 s for ``merge_plane_fast_reject`` to
1,752 s for ``merge_engine``). The disk had 69 GB free when the make run started, with release 1.1's and the development
builds of release 1.2 cleared first, and 38 GB when last read during the release runs.

``make ci`` passed on clean clones of commit 714d446 (548 s) and of commit cb59500, which adds
the hand-off change and documents (512 s), each with an empty ``HOME``.
