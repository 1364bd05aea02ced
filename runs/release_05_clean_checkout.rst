Designed top clock tree from a clean checkout
=============================================

``make -j 2 signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit b48ebc1, with
``build/`` a link to an empty folder, from 04:03 to 06:10 (127 minutes). It built both levels
at 892 ps, the top with the designed clock tree of run ``top_19``, signed off each level and
revision at both grades, ran the project's own checks on both revisions, the held outline and
pins among them, and wrote the hand-off views of both revisions. The ``--record`` runs wrote
``runs/signoff.csv``, which is committed from that clone. Nothing was run again by hand. No
``signoff run --release`` was made on these layouts.

Verdicts
--------

::

   SIGNOFF PASS merge_plane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS merge_plane_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS merge_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS merge_engine_fast: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS merge_plane_fast_reject: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS merge_plane_reject: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS merge_engine_reject: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS merge_engine_fast_reject: 30 passed; not applicable: antenna, rebuilt, faults, record

The own checks (scan, X propagation, flat timing, targets, equivalence, outline and pins, the
reject revision's change paths) and ``make handoff`` passed on both revisions; the make call
ended with ``All checks passed`` and exit 0.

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
     - 208.604 / 208.890 (210.0)
     - +100.3 / +100.3 ps
     - +5.4 / +5.4 ps
   * - ``merge_engine_fast`` / ``_reject``
     - 215.714 / 216.017 (217.0)
     - +49.3 / +49.3 ps
     - +5.4 / +5.4 ps

- The partition's figures are release 1.3's: its final DEF has the digest 99052bb2bd1232de in
  this build as in the release 1.3 build made on this machine.
- The top's own power at 1.12 GHz (sign-off's instance table, TT): 3.756 mW, of which clock
  buffers 1.647, clock gates 0.064, hold buffers 0.023, line buffers 0.616 and other logic
  1.407 mW. The same table of release 1.3's top (``signoff run --only power`` on the release
  1.3 build, commit 6ebabbe) gives 3.642 mW with clock buffers 1.524 and hold buffers 0.030 mW.
- Top's ``clk_core`` registers in sign-off's ``sta.tsv``: mean 426.0 ps, 414.7 to 435.5 ps
  (skew 20.8 ps) at SS; mean 267.8 ps, skew 18.1 ps at FF.
- Flat timing in sign-off's timer: setup +24.4 ps at 0.892 ns and +75.4 ps at 0.943 ns (SS),
  hold +5.4 ps (FF), port paths +83.5 ps setup and +6.5 ps hold; reject +23.6 and +74.6 ps,
  +5.4 ps. The partitions' registers against the top's: +14.7, +14.8, +33.3 and +27.0 ps at
  SS, -3.7, -3.7, +6.4 and +3.4 ps at FF (planes 0 to 3).
- The reject change's paths: setup +108.2 ps at 0.892 ns and +159.2 ps at 0.943 ns, hold
  +20.1 ps into the change and +29.7 ps from the new registers.
- Spare distances at the top, by region: all 133.3 um largest and 34.2 um mean; ingress 17.8,
  lane 0 24.4, lane 1 37.6, lane 2 29.5, lane 3 62.0, overlap control 40.2, egress 13.5 um mean.

Not run
-------

- ``signoff run --release`` on these layouts, and CI on this commit's clone (CI ran on the
  later commit that carries this record).
