Release 1.4 from a clean checkout
=================================

``make -j 2 signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit 03b8e9f, with
``build/`` a link to an empty folder, from 07:02 to 08:49 (107 minutes, exit 0). It built both
levels at 892 ps, the top with the trunk matched on estimates from the extraction rules (run
``top_20``), signed off each level and revision at both grades, ran the project's own checks on
both revisions, the held outline and pins among them, and wrote and checked the hand-off views
of both revisions. The ``--record`` runs wrote ``runs/signoff.csv``, which is committed from
that clone. Nothing was run again by hand. Then ``signoff run --release`` ran on the same
layouts for all eight configurations (below).

Verdicts
--------

::

   SIGNOFF PASS merge_plane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS merge_plane_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS merge_engine_fast: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS merge_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS merge_plane_reject: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS merge_plane_fast_reject: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS merge_engine_reject: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS merge_engine_fast_reject: 30 passed; not applicable: antenna, rebuilt, faults, record

The own checks (scan shift, X propagation, flat timing, targets, equivalence, outline and pins,
the reject revision's change paths) and ``make handoff`` passed on both revisions; each
hand-off ended with ``All checks passed`` and the make call with exit 0.

Figures
-------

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

- The partition is release 1.3's: its final DEF has the digest 99052bb2bd1232de (reject
  revision bf68e6a28a02d488), as in every build made here since release 1.3. The top's final
  DEF equals that of run ``top_20``'s kept build (56a32de400f42673).
- The top's ``clk_core`` registers in sign-off's ``sta.tsv`` (6,554): mean 421.9 ps, 411.1 to
  430.2 ps (skew 19.1 ps) at SS; mean 263.8 ps, 255.3 to 271.6 ps (skew 16.3 ps) at FF.
- Flat timing in sign-off's timer: setup +24.4 ps at 0.892 ns and +75.4 ps at 0.943 ns (SS),
  hold +8.6 ps (FF), port paths +71.2 ps setup and +8.9 ps hold; reject +23.6 and +74.6 ps,
  +8.6 ps. The partitions' registers against the top's: +7.9, +7.8, +6.0 and +6.1 ps at SS,
  -4.7, -4.8, -6.3 and -6.2 ps at FF (planes 0 to 3); reject revision +9.0, +8.9, +7.1 and
  +7.3 ps at SS, -4.0, -4.1, -5.6 and -5.5 ps at FF.
- The line buffers' clocks against the top's registers at FF, by the trunk's report on
  sign-off's extraction of the base top: -43.2, -42.7, -43.2 and -41.8 ps.
- Hold buffers at the top's clock tree and global route stages: 189 + 120; placed top cells at
  global route 25,472 (25,496 in the final DEF).
- The top's own power at 1.12 GHz (sign-off's instance table, TT, the partitions left out):
  3.748 mW, of which clock buffers 1.651, clock gates 0.064, hold buffers 0.021, line buffers
  0.616 and other logic 1.396 mW; at 1.06 GHz 3.590 mW, clock buffers 1.572 mW. Release 1.3's
  top read 3.642 mW with clock buffers 1.524 mW, release_05's 3.756 and 1.647 mW, grouped the
  same way.
- The reject change's paths: setup +108.2 ps at 0.892 ns and +159.2 ps at 0.943 ns, hold
  +20.1 ps into the change and +29.7 ps from the new registers.
- Targets: starting utilization 51.98%, SLVT 7.2% (partition) and 10.1% (top), channels 11.964
  and 11.988 um, drop of both levels 2.455% / 2.556% (base) and 2.459% / 2.560% (reject) at
  1.06 / 1.12 GHz.
- Outline and pins: both levels' hand-off LEFs of both revisions equal the references (62
  partition pins, 158 top pins).
- Spare distances at the top, by region: all 133.3 um largest and 34.2 um mean; ingress 17.8,
  lane 0 24.4, lane 1 37.6, lane 2 29.5, lane 3 62.0, overlap control 40.2, egress 13.5 um mean
  (the spare stage is unchanged since release_05).

Release runs
------------

``signoff run --release``, each with its own ``--out`` (``build/release/NAME``), in the same
clone on the same layouts, two side by side, after the make run had ended. The disk had 45 GB
free when they started.

::

   SIGNOFF PASS merge_plane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS merge_plane_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS merge_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS merge_engine_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS merge_plane_reject: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS merge_plane_fast_reject: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS merge_engine_reject: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS merge_engine_fast_reject: 31 passed; not applicable: antenna, rebuilt, faults

Each exited 0. They took 640 to 759 s for the partition's configurations and 1,401 to 1,580 s
for the top's, from 08:49 to 10:04. The disk had 29 GB free at the end.

CI
--

``.ci/run`` on a clean clone of commit 03b8e9f with an empty ``HOME`` passed in 795 s, beside
the make run above.
