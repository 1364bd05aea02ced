Trunk matched on estimates from the extraction rules (release 1.4 work)
=======================================================================

Run ``top_19`` left the partitions' registers +14.7 to +33.3 ps after the top's at SS in the
flat check (within 10 ps asked), because the trunk was matched on global-route estimates that
sign-off does not repeat. This run finds where the estimates go wrong, changes what the match
reads, and builds the top again on release 1.3's partitions and netlist, at 943 ps, with the
outline, pins and the tree of ``top_19`` otherwise unchanged. The base is commit 5598dfc; the
builds were made in worktrees of it with their own build folders and the partition of run
``release_05`` (final DEF digest 99052bb2bd1232de).

Where the estimates go wrong
----------------------------

Release_05's routed top (commit b48ebc1) was read four ways by the trunk's own report
(``report_trunk`` of ``flow/top/trunk.tcl``: each partition's register mean from its view, against
the mean of the top's own registers). The lines are in ``tools/excerpts/top_20_estimates.log``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Reading
     - Top's registers, SS / FF
     - Partitions, SS
     - Partitions, FF
   * - Global routes, platform's layer values (the flow until now)
     - 467.7 / 302.4 ps
     - +3.0 to +18.4 ps
     - -13.2 to -3.3 ps
   * - Global routes, extraction rules
     - 415.8 / 257.5 ps
     - +23.7 to +44.1 ps
     - +6.0 to +17.7 ps
   * - The final stage's extraction
     - 424.5 / 265.2 ps
     - +17.3 to +35.9 ps
     - +0.7 to +11.2 ps
   * - Sign-off's extraction
     - 426.0 / 267.8 ps
     - +14.2 to +33.1 ps
     - -2.4 to +8.2 ps

The last row agrees with the flat check of run ``release_05`` within 1.8 ps for every partition
(flat: +14.7 to +33.3 ps at SS, -3.7 to +6.4 ps at FF), so the view-based report can be read on
sign-off's extraction. Against it, the layer values' error on the partitions' offsets is +8.0 to
+21.3 ps from partition to partition (u_plane2 and u_plane3, on the other arm of the H, worst),
which no single correction takes out; the layer values also read the register tree 41.7 ps late
at SS. Estimated from the extraction rules, the error is -11.0 to -8.3 ps at both corners, a
spread of 2.7 ps: the register tree reads 10.2 ps (SS) and 10.3 ps (FF) early, where the
detailed routes come out longer than the global routes, and the partitions' branches read about
right.

Change
------

- The global route stage sources a hook that has the layout tool estimate wires from the kit's
  extraction rules (``tools/estimate_rules.tcl``, ``TOP_ESTIMATE_RULES_AT = grt`` in
  ``flow/top.mk``).
- The match and the line-buffer trim at global route count the top's registers' mean plus
  ``TOP_ROUTE_ALLOWANCE``: 10.0 ps at SS and 8.7 ps at FF, the mean of the error above at each
  corner.
- The clock tree stage keeps the layer values (below).

Builds
------

Sign-off figures come from ``signoff run signoff/merge_engine.toml --only clocks,slack`` (943 ps)
on each routed top; the partitions' offsets of the base from the flat check (``make
check-flat``, sign-off's timer on sign-off's extraction of both levels); the line buffers' from
the trunk's report on sign-off's extraction.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Rules at global route (kept)
     - Rules at clock tree and global route
     - release_05 (``top_19`` step 3)
   * - Mean of the top's registers, SS, sign-off
     - 421.9 ps
     - 411.3 ps
     - 426.0 ps
   * - Skew of the top's registers, sign-off
     - 19.1 ps
     - 36.2 ps
     - 20.8 ps
   * - Partitions against the top, SS, flat
     - +6.0 to +7.9 ps
     - +2.0 to +2.6 ps (report on sign-off's extraction)
     - +14.7 to +33.3 ps
   * - Partitions against the top, FF, flat
     - -6.3 to -4.7 ps
     - -6.0 to -5.1 ps (report on sign-off's extraction)
     - -3.7 to +6.4 ps
   * - Line buffers against the top, FF, sign-off's extraction
     - -43.2 to -41.8 ps
     - -48.2 to -42.7 ps
     - -43.0 to -41.8 ps
   * - Hold buffers, clock tree + global route
     - 189 + 120 = 309
     - 203 + 164 = 367
     - 189 + 121 = 310
   * - Placed top cells at global route
     - 25,472
     - 25,435
     - 25,556
   * - Setup / hold of the top, 943 ps, sign-off
     - +121.1 / +8.6 ps
     - +102.8 / +2.6 ps
     - +100.3 / +5.4 ps

With the rules at the clock tree stage too, the tree builder balanced the register tree on the
new estimates and left 24.8 ps of skew by its own reading (13.6 ps with the layer values), which
came out as 36.2 ps in sign-off. That stage keeps the layer values, so the kept build's register
tree is release_05's.

On the kept build's global routes the match reads +3.3 to +4.0 ps at SS and -7.5 to -6.8 ps at
FF; the flat check reads +6.0 to +7.9 ps and -6.3 to -4.7 ps, so 1.0 to 3.9 ps of error is
left, in the same direction at both corners. The partitions' trees (RVT) and the top's (SLVT)
scale differently from SS to FF, so a partition matched at one corner stands 10 to 14 ps off at
the other; the match takes the middle. The line buffers stand 6.8 to 8.2 ps from the 50 ps advance
(within 10 ps); the trim's allowance is the partitions' and was not set apart for them.

The flat check of the kept build passed (``FLAT TIMING PASS``, 636 s): setup +24.4 ps at 892 ps
and +75.4 ps at 943 ps, hold +8.6 ps, ports +71.2 / +122.2 ps setup and +8.9 ps hold.

Stability
---------

The kept flow built twice more, once with release 1.2's grid of spare points
(``TOP_SPARE_POINTS=grid``) and once at placement density 0.65, this time through detailed
routing, each timed by ``signoff run --only clocks``:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Base (0.70, free-area points)
     - Grid spare points
     - Density 0.65
   * - Mean of the top's registers, SS, sign-off
     - 421.9 ps
     - 417.8 ps (-4.1)
     - 418.6 ps (-3.3)
   * - Skew of the top's registers, sign-off
     - 19.1 ps
     - 26.1 ps
     - 29.0 ps
   * - Partitions against the top on the global routes, SS / FF (with the allowance)
     - +3.3 to +4.0 / -7.5 to -6.8 ps
     - -5.2 to -4.4 / -8.6 to -7.9 ps
     - +5.4 to +5.9 / -4.4 to -3.9 ps
   * - Partitions against the top on sign-off's extraction, SS / FF (trunk report)
     - +5.6 to +7.5 / -5.0 to -3.3 ps (flat: +6.0 to +7.9 / -6.3 to -4.7 ps)
     - -1.1 to +1.6 / -4.7 to -2.3 ps
     - +8.9 to +10.5 / -1.6 to -0.2 ps
   * - Line buffers against the top, FF, sign-off's extraction
     - -43.2 to -41.8 ps
     - -39.1 to -37.2 ps
     - -47.6 to -38.8 ps
   * - Hold buffers, clock tree + global route
     - 189 + 120 = 309
     - 195 + 67 = 262
     - 206 + 83 = 289
   * - Placed top cells at global route
     - 25,472
     - 25,389
     - 25,663

All three hold the mean within 10 ps of the base, the skew at most 30 ps and the hold buffers
at most 600, the bounds that a stability build is held to. The 0.65 build's skew has 1.0 ps to
spare. The same build made by release_05's flow (layer values at global route) read 30.5 ps of
skew in sign-off; its register tree comes from the same clock tree stage, so the margin there
is the tree builder's, not the match's.

The match and the trim are not bounds of a stability build, but they show how far the
allowance carries. After it, the error of the partitions' offsets on the global routes against
sign-off's extraction (trunk report) was +2.2 to +3.6 ps in the base, +3.8 to +6.0 ps in the
grid build and +2.5 to +4.8 ps in the 0.65 build, whose u_plane0 and u_plane1 stand +10.4 and +10.5 ps after the top's registers at
SS, just outside 10 ps. The line buffers read 6.0 to 9.1 ps later against the registers in
sign-off than on the global routes in all three builds, so the trim, aimed at -50 ps there,
lands at -37.2 to -47.6 ps; the grid build's four and the 0.65 build's line buffer 3 stand more
than 10 ps from the 50 ps advance. Neither the partitions' nor the line buffers' figures of the
two stability builds were flat-checked.

Spare cluster in the line buffers' channel (trial)
--------------------------------------------------

Release 1.3's review asked for a spare cluster in the lane between the line-buffer columns. The
spare stage keeps spares out of the box around all four line buffers (``TOP_SPARE_KEEP_OUT``);
with only the partitions' box kept out and each line buffer's own outline and 3 um clearance,
the stage placed clusters in that channel. Distances from each logic cell to its nearest
cluster, mean (largest), base against trial:

- all 34.2 (133.3) against 15.3 (152.0) um; lane 3 62.0 (89.1) against 17.3 (52.3) um;
  overlap control 40.2 (123.9) against 36.0 (123.4) um; lane 1 37.6 against 15.1 um;
  egress 13.5 (131.0) against 13.9 (152.0) um.

The trial's placement gave another register tree, and the match on its global routes stood at
+9.0 to +9.8 ps at SS and -9.9 to -9.1 ps at FF (the base: +3.3 to +4.0 and -7.5 to -6.8), which
sign-off's extraction put at +13.3 to +16.2 ps and -5.6 to -3.2 ps: the SS bound missed. Skew
25.3 ps, mean 414.5 ps, hold buffers 192 + 116, setup +99.0 ps and hold +7.4 ps at 943 ps. The
trial was not adopted; the base keeps the line buffers' box, and the review's finding stays
open.

Not checked here
----------------

- The stability builds were timed for clocks only, not for slack, and their partitions' offsets
  were not read in the flat check.
- The build with the rules at the clock tree stage was not taken further than ``--only
  clocks,slack``.
- The allowance was measured on one routed top (release_05). Its residual error varied from
  build to build (above); the line buffers have no allowance of their own.
