Release 1.4 confirmed from a clean checkout of its declared commit
==================================================================

``make -j 2 signoff``, without flags, ran on a fresh clone of commit c5d0216 with ``build/`` a
link to an empty folder, from 04:55 to 06:44 (108 minutes, exit 0). Commit c5d0216 carries run
``release_06``'s ``runs/signoff.csv`` and the locked limits as they stand; against commit
03b8e9f, where run ``release_06`` built and recorded release 1.4, it changes only documents,
run records, ``runs/signoff.csv`` and the copy of the tall derivative's locked limits
(``signoff/merge_engine_tall.limits.toml``, which no configuration reads), so it builds the
same layouts. Nothing was run again by hand, and ``signoff run --release`` was not run again.

Why: commit 03b8e9f still carries release_05's record (``runs/signoff.csv`` of commit
b48ebc1, top setup +100.3 / +49.3 ps), since release_06's record was committed a commit later.
A plain ``make -j 2 signoff`` of a clean checkout of 03b8e9f builds release_06's layouts, and
sign-off's record check then fails on both top configurations (setup 0.12111 against 0.10031
recorded, and 0.070106 against 0.049314), which stops the run before the reject revisions,
the own checks and the hand-offs. Two earlier attempts of this run here were discarded and are
not counted: one from a clone outside the project's folder, where sign-off's lock check had
nothing to compare, and one side by side with a second whole run, where the machine ran out of
memory and the router of the partition's routing check was killed.

Verdicts
--------

::

   SIGNOFF PASS merge_plane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS merge_plane_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS merge_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS merge_engine_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS merge_plane_reject: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS merge_plane_fast_reject: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS merge_engine_reject: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS merge_engine_fast_reject: 31 passed; not applicable: antenna, rebuilt, faults

Each configuration passes one check more than in run ``release_06``: the record check, which
the ``--record`` runs of ``release_06`` did not judge, passed on all eight against the
committed record.

The own checks passed on both revisions: outline and pins (``OUTLINE AND PINS merge_plane
PASS``, ``merge_engine PASS``), scan shift (4 chains, 1,676 shift cycles; 5 chains, 7,358),
four-state reset on RTL and netlist of both levels, the targets (utilization, SLVT share,
channels, static drop), flat timing (``FLAT TIMING PASS``), the equivalence of the routed
partition with its RTL (no difference found) and the reject revision's change paths. Both
hand-offs ended with ``All checks passed``.

Figures
-------

Sign-off's figures (``report.json`` of each configuration) equal run ``release_06``'s:

.. list-table::
   :header-rows: 1

   * - Configuration
     - power_mw (goal)
     - Setup at SS
     - Hold at FF
   * - ``merge_plane`` / ``_reject``
     - 45.251 / 45.319 (45.5)
     - +65.9 / +66.6 ps
     - +13.3 / +13.1 ps
   * - ``merge_plane_fast`` / ``_reject``
     - 46.990 / 47.061 (47.25)
     - +24.4 / +23.6 ps
     - +13.3 / +13.1 ps
   * - ``merge_engine`` / ``_reject``
     - 208.596 / 208.882 (210.0)
     - +121.1 / +121.1 ps
     - +8.6 / +8.6 ps
   * - ``merge_engine_fast`` / ``_reject``
     - 215.706 / 216.008 (217.0)
     - +70.1 / +70.1 ps
     - +8.6 / +8.6 ps

- Final DEF digests (first 16 hex digits of SHA-256): partition 99052bb2bd1232de, reject
  revision bf68e6a28a02d488, top 56a32de400f42673, as in run ``release_06``.
- Flat check, base revision: setup +24.4 ps at 892 ps and +75.4 ps at 943 ps, hold +8.6 ps,
  port paths +71.2 / +8.9 ps; mean ``clk_core`` arrival at the top's registers 421.91 ps at SS;
  partitions against the top's mean +7.9, +7.8, +6.0, +6.1 ps at SS and -4.7, -4.8, -6.3,
  -6.2 ps at FF.
- Reject revision's change paths: setup +159.2 ps at 943 ps and +108.2 ps at 892 ps (slow),
  hold +20.1 ps (fast).
