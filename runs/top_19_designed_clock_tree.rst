Designed top clock tree (release 1.4 work)
==========================================

Release 1.3's top tree came out 137 ps longer than release 1.2's because the tree builder picks
the library of its cells itself, and on release 1.3's placement it took RVT only (run
``top_17``). We rebuilt the top's ``clk_core`` tree on release 1.3's partitions and netlist, at
0.892 ns, in four steps. Every step kept the outline, pins, partitions and netlist of release
1.3. Figures at the clock tree and global route stages are the layout tool's estimates
(``flow/checks/clock_tree_figures.tcl``); figures named sign-off come from ``signoff run
--only clocks,slack`` on the routed top, and the partition offsets from the flat check on
sign-off's extraction.

Tree
----

- The register trees of both clocks are built by the tree builder from named SLVT buffers
  (BUFx4f to BUFx24), 16 registers at most under a leaf and 30 um at most across it.
- A trunk starts at a BUFx16f beside the ``clk_core`` port on the west edge. It drives the
  register tree, an H to the four partitions and a branch to the line buffers.
- The H has its hub in the channel between the partition rows, halfway between the ingress
  strip and the channel between the columns. Each arm ends halfway between its two partition
  clock pins and drives them without further buffers, so both partitions of a column see the
  same wire.
- The line buffers' branch runs along the same channel and across the line buffers to a hub
  amid their four clock pins. Each line buffer's ICGx5 stands at its clock pin.
- Delay cells then match the trunk, one cell at a time, the one that lowers the worst offset
  most: ahead of the register tree, the whole H, each arm or each partition pin for the
  partitions' register mean against the top's at SS and FF, and ahead of each line buffer's
  gate for the 50 ps advance at FF. The match is made on placement estimates at the clock tree
  stage, and again on the global routes before and after the global route repairs.

Steps
-----

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Figure
     - Step 1
     - Step 2
     - Step 3 (kept)
     - Step 4
   * - Change
     - named SLVT cells, trunk, match at the tree stage and on the routes
     - hold repair for missed ends only, arms matched on the routes
     - placement density 0.60 -> 0.70, match after the repairs too
     - partition insertion offset 15.0 / 4.7 ps
   * - Hold buffers, clock tree + global route
     - 343 + 1,141
     - 200 + 154
     - 189 + 121
     - 232 + 137
   * - Placed top cells at global route
     - 28,091
     - 27,115
     - 25,556
     - 25,879
   * - Mean / skew of the top's registers, SS, sign-off
     - 412.5 / 30.8 ps
     - 427.8 / 27.2 ps
     - 426.0 / 20.8 ps (run ``release_05``)
     - 436.7 / 22.0 ps
   * - Partitions against the top, SS / FF, flat
     - not run
     - not run
     - +14.7 to +33.3 / -3.7 to +6.4 ps
     - +15.1 to +31.1 / -1.4 to +7.8 ps
   * - Hold, sign-off
     - +8.7 ps
     - +4.4 ps
     - +5.4 ps
     - -1.3 ps (line buffer 0 inputs)

Step 1 shortened the tree (412.5 ps at SS in sign-off against 597.9 ps), but the global route
stage added 1,141 hold buffers. Its hold repair found 65 ends under the 10 ps margin and added
1,130 cells, because the layout tool also pads ends that already meet the margin. From step 2
on, the top's tree and global route stages repair only the ends that miss the margin (the
option is set in ``tools/tools.mk``). Of the placed cells over release 1.2's count, most were
the buffers that the global route repair puts on nets over the partitions and line buffers
(5,337 against 4,652 in release 1.2). A denser placement (step 3) keeps the top's logic closer
to its channels and cut them to 4,094.

Step 4 corrected the partitions' view for the offset between the middle of its clock tree
arcs and its registers' mean, measured on the routed partition timed alone (280.1 against
265.1 ps at SS, 154.4 against 149.7 ps at FF). The flat offsets hardly moved, and the line
buffer 0 inputs missed hold by 1.3 ps at sign-off, so step 3 is the flow.

What limits the partition match
-------------------------------

At the clock tree and global route stages the matched partitions stand within +3 to +10 ps at
SS and -10 to -13 ps at FF of the top's registers. Sign-off's extraction puts them at +14.7 to
+33.3 ps at SS and -3.7 to +6.4 ps at FF (run ``release_05``). The estimates read the top's register tree 41 ps
(SS) and 34 ps (FF) later than sign-off does (467.0 against 426.0 ps), while the trunk's arms
on M5 to M7 are read closer, so a match made on the estimates lands late at SS. The partition
trees are RVT and scale from SS to FF by 0.55, the top's SLVT tree by 0.63, and no delay cell
moves the two corners apart by enough: matching SS with RVT cells ahead of the register tree
would take about 100 ps more at SS. In step 3, u_plane2 and u_plane3 also come out 12 to 19 ps later than
u_plane0 and u_plane1 at SS in sign-off, which the estimates did not show. The target stays on
the pending list with these figures.

Stability
---------

The kept flow (step 3) built twice more through global route, once with release 1.2's grid of
spare points (``TOP_SPARE_POINTS=grid``) and once at density 0.65. Layout tool's estimates on
the global routes:

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 18

   * - Figure
     - Base (0.70, free-area points)
     - Grid spare points
     - Density 0.65
   * - Mean of the top's registers, SS
     - 467.0 ps
     - 463.1 ps (-3.9)
     - 462.9 ps (-4.1)
   * - Skew of the top's registers, SS / FF
     - 30.8 / 28.3 ps
     - 24.4 / 27.8 ps
     - 36.3 / 42.7 ps
   * - Partitions against the top, SS / FF
     - +3.1 to +10.5 / -10.3 to -12.9 ps
     - -3.7 to +3.4 / -6.1 to -8.9 ps
     - +1.6 to +9.1 / -6.5 to -12.3 ps
   * - Line buffers against the top, FF
     - -51.3 to -53.0 ps
     - -48.1 to -54.3 ps
     - -49.5 to -50.0 ps
   * - Hold buffers, clock tree + global route
     - 310
     - 328
     - 333
   * - Placed top cells
     - 25,556
     - 25,655
     - 25,839

The mean holds within 5 ps and the hold buffers within 23 of the base. On the global routes the
estimates read skew over sign-off's (step 1: 46.6 against 30.8 ps at SS), and the 0.65 build's
36.3 ps at SS was not taken to sign-off, so its skew against the 30 ps bound is not known.

Not checked here
----------------

- The stability builds stop at global route, and were not routed or signed off.
- The partition insertion offset of step 4 was measured on the base revision's partition only.
- No spare cluster was added between the line-buffer columns (lane 3 mean 62.0 um): the
  line buffers keep spares out of the box around all four, channel included.
