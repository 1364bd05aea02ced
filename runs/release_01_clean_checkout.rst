Release 1.0 from a clean checkout
=================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit b7ec72b, with ``build/``
a link to an empty folder. It synthesized and laid out both levels of the base, signed them
off, ran the project's own checks, built the alignment reject revision by its ECO stage on the
base's final database, signed off its two configurations and ran the same checks on it. The
``--record`` runs wrote ``runs/signoff.csv``, which is committed from that clone.

The first make call in the clone stopped after the base partition's views, because the
sign-off command refuses ``--record`` and ``--release`` together. The second call, on the same
clone and build folder, reused those stages and ran the rest. The release runs
(``signoff run --release``) ran on the same layouts (the final DEFs are byte for byte those of
the clean build) from the main checkout, one configuration after another, beside the clean
run. Each wrote to a folder of its own, so the first release run of the reject top found no
partition report where its ``[[macro]]`` entry names it and failed power, ir, levels and
record on that alone (``macro.report: there is no file``). The reject partition's release
run folder was copied to that place and the top's release run repeated.

Verdicts
--------

::

   SIGNOFF PASS merge_plane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS merge_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS merge_plane_reject: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS merge_engine_reject: 30 passed; not applicable: antenna, rebuilt, faults, record

``record`` is not applicable in a recording run. The release runs gave SIGNOFF PASS on all
four, with ``record`` passing against the figures committed before this run:

::

   SIGNOFF PASS merge_plane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS merge_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS merge_plane_reject: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS merge_engine_reject: 31 passed; not applicable: antenna, rebuilt, faults

The project's own checks passed on both revisions: scan shift through every chain (partition
4 chains, 1,669 shift cycles; top 5 chains, 7,327), four-state reset on RTL and final netlists
of both levels, flat timing, and the targets (starting utilization 51.94%, SLVT 8.1% and 4.7%,
channels 11.964 and 11.994 um, drop 0.571% + 2.337% = 2.908% of 3%).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - partition synthesis
     - about 1 min
   * - partition layout to GDS and views
     - 2 min
   * - partition sign-off
     - 11 min
   * - top synthesis and layout to GDS
     - 1.5 min
   * - top sign-off (drc 14 min of it)
     - 24 min
   * - own checks, base
     - 1.5 min
   * - reject synthesis and ECO stage
     - 1 min
   * - reject partition sign-off
     - 10 min
   * - reject top sign-off
     - 21 min
   * - own checks, reject
     - 1 min

Each whole run shared the machine with a release run of another configuration, which
lengthened both.

Figures against the earlier runs
--------------------------------

Every figure of ``plane_08``, ``top_08``, ``plane_10`` and ``top_12`` came out the same: the
clean build's final DEFs are those of the incremental builds, and slack, drop, power, cell
counts and the ECO's figures (102 cells added, 84 removed, none resized or moved, 295 nets
rerouted) repeat. Two figures changed on purpose since ``plane_08``: the partition's mutant
score is 90% of all and 90% of control mutants (was 86.7% and 85%), because its
configuration now runs the partition bench as well, and the reject top's configuration has a
frozen table again, started from the base top's routed layout before fill.
