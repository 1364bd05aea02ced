Power recovery by pass-type clock gates
=======================================

Release 1.2 drew 49.24 mW a partition at 1.12 GHz on the bench's sustained workload (bursts
of 8, TT), against a release 1.3 goal of 47.25 mW (45.5 mW at 1.06 GHz). We budgeted each
lever by group from sign-off's per-instance power of release 1.2 (``power/instances.tsv`` of
the partition runs of release_03), added the pass-type gates to the RTL (commit 84066f4),
rebuilt both levels at 0.892 ns with their spares, and measured the same tables again. The
tables come from ``flow/power_budget.py``: each register and each clock cell behind a gate is
counted to its gate's group, a clock cell above the gates is shared over the sinks below it,
and other logic is shared over the registers that it drives.

Budget
------

The budget of a lever is (registers + clock tree behind the group's gate) x (1 - share of
advance cycles inside its window), for a tile of nine passes. Release 1.2, partition at 1.12
GHz (``power_budget.py --levers``, run release_03):

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Registers mW
     - Clock tree mW (behind gate)
     - Other logic mW
     - Window share
     - Budget mW
   * - Divider, both gates
     - 965
     - 1.278
     - 0.628 (0.598)
     - 0.274
     - 271 / 2,304
     - 1.66
   * - Magnitude pipeline, both gates
     - 896
     - 1.842
     - 0.592 (0.571)
     - 1.375
     - 8 passes + 12 of 9
     - 0.26
   * - Window unit
     - 108
     - 0.223
     - 0.080 (0.072)
     - 0.453
     - 8 passes + 4 of 9
     - 0.03
   * - Accumulator contribution, I passes
     - 84
     - 0.162
     - 0.070 (0.061)
     - 0.024
     - 8 of 9
     - 0.02
   * - Accumulator compare, I passes
     - 183
     - 0.386
     - 0.123 (0.111)
     - 0.210
     - 8 of 9
     - 0.06
   * - SRAM holding registers
     - 258
     - 0.410
     - 0.212 (on the free tree)
     - 0.038
     - about half
     - 0.21

The divider's logic is not counted, since its input registers already change only on the last
frame's sums. That gave about 2.2 mW before leakage, against the 2.0 mW that the goal needs.
The budget at 1.06 GHz is 0.95 times these figures.

Leakage was not a lever. Of the partition's 0.81 mW of leakage at TT, 0.77 mW is in the SRAM
views; the standard cells hold 0.036 mW (SLVT 0.025, LVT 0.009, RVT 0.003), so no Vt swap was
made and the swap rule of the plan was not exercised.

Measured
--------

Partition, both grades, base revision, sign-off's ``power`` check in the whole runs of
``release_04`` (a clean checkout of commit 714d446). Development runs of the same layout, made
before it, gave the same figures to the last digit. Savings by group (``power_budget.py --levers`` with the tables of both runs):

.. list-table::
   :header-rows: 1

   * - Group
     - 1.12 GHz before / after mW
     - Saved
     - 1.06 GHz before / after mW
     - Saved
   * - Divider
     - 2.180 / 0.644
     - 1.537
     - 2.063 / 0.609
     - 1.454
   * - Magnitude pipeline
     - 3.810 / 3.506
     - 0.303
     - 3.604 / 3.317
     - 0.287
   * - Window unit
     - 0.757 / 0.697
     - 0.060
     - 0.716 / 0.659
     - 0.056
   * - Accumulator contribution
     - 0.256 / 0.219
     - 0.037
     - 0.242 / 0.207
     - 0.035
   * - Accumulator compare
     - 0.720 / 0.647
     - 0.073
     - 0.681 / 0.612
     - 0.069
   * - SRAM holding registers
     - 0.660 / 0.386
     - 0.274
     - 0.624 / 0.365
     - 0.259
   * - Partition, sign-off's power_mw
     - 49.241 / 46.990
     - 2.251
     - 47.381 / 45.251
     - 2.130

The divider came in 0.12 mW under its budget, because its logic and the gate's own clock pin
still run inside the window. The magnitude pipeline saved more than its budget, because its
logic no longer toggles on inverse-pass data. The six holding-register gates cost 0.37 mW of
their own, which the budget did not count, and saved 0.64 mW on the free tree.

By kind (sign-off's figures, 1.12 GHz): clock 3.615 to 2.881 mW, sequential 9.149 to 7.710,
combinational 6.777 to 6.701, macros 29.699 to 29.697, leakage 0.807 to 0.810.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Partition
     - Release 1.2
     - Release 1.3
   * - Clock pins (sinks)
     - 5,400
     - 5,400
   * - Clock gates
     - 34
     - 40
   * - Clock buffers
     - 385
     - 403
   * - Skew at SS
     - 15.9 ps
     - 14.5 ps
   * - Insertion delay at SS
     - 265.3 ps
     - 278.1 ps
   * - Clock power, 1.12 / 1.06 GHz
     - 3.615 / 3.420 mW
     - 2.881 / 2.725 mW

The six new gates are the holding registers'. The other gates kept their place in the tree
with a new enable, and the tree grew by 18 buffers for the six new leaves.

Timing
------

Partition at sign-off: setup +24.4 ps at 0.892 ns and +65.9 ps at 0.943 ns at SS, hold
+13.3 ps at FF (release 1.2: +20.3, +58.3, +12.2). The worst setup path is still the column
engine's twiddle product (``u_col.b_sin[9]`` to ``u_col.product_im_high[22]``). The new
enables are AND terms of ``advance`` with pass-stage decodes, so no gate enable is among the
worst paths.

Reject revision
---------------

The reject revision on the new base used 109 spares (0 substitutes), 8.9 um from their ideal
places on average and 28.4 um at most, with 84 replaced cells tied off and 67 delay buffers
kept in the new paths. The route held 35,159 untouched nets (444 clock nets) as special wiring:
0 nets kept their pins and got other wires, and sign-off counts 323 nets rerouted (342 in
release 1.2). The frozen tables keep ``base_layers``, ports, pins, pin order, outline and clock
tree at 0 changes, with cells added, removed, resized and moved 0.

.. list-table::
   :header-rows: 1

   * - Reject partition
     - 1.12 GHz
     - 1.06 GHz
     - Release 1.2
   * - power_mw
     - 47.061
     - 45.319
     - 49.310 / 47.45
   * - Setup at SS, hold at FF
     - +23.6 ps, +13.1 ps
     - +66.6 ps, +13.1 ps
     - +20.3 / +56.3 ps, +12.2 ps
   * - Change paths on extracted wires, setup at SS, hold at FF
     - +108.2 ps, +20.1 ps
     - +159.2 ps, +20.1 ps
     - +173.7 / +224.7 ps, +32.8 / +24.0 ps

The change's own paths lost about 65 ps of setup against release 1.2, since the held wires make
the changed nets detour (the same revision on release 1.2's base lost 12 ps from the held route
alone) and the spares stand in other places relative to the new base's repair cells. They keep
far more than the 15 ps that the plan asks of them.

Top
---

.. list-table::
   :header-rows: 1

   * - Top with four partitions
     - 1.12 GHz
     - 1.06 GHz
     - Release 1.2
   * - power_mw, base
     - 215.600
     - 208.498
     - 224.665 / 217.07
   * - Setup at SS, hold at FF
     - +51.7 ps, +9.9 ps
     - +102.7 ps, +9.9 ps
     - +51.9 / +102.9 ps, +10.1 ps
   * - Static drop, partition + top
     - 0.372% + 2.184% = 2.556%
     - 0.352% + 2.103% = 2.455%
     - 2.699% / 2.591%

The top's own logic is unchanged at about 3.0 mW. Its tree came out different with the new
partition views and the new spare points: mean ``clk_core`` arrival at SS 597.9 ps against
460.5 ps, skew 59.2 ps against 28.9 ps, 642 clock buffers against 705, and about 1,600 hold
buffers at global route against 409. A top built with release 1.2's grid of spare points on
the new partition missed setup by 198 ps, so the free-area points were kept. The cause of the
longer tree was not traced.

Not checked here
----------------

- The power of each lever on its own layout. All levers went into one build, and the savings
  above are by group in that build.
- Glitch power. Sign-off's activity comes from a run without cell delays.
- The SRAMs' power beyond their Liberty and the stated 14 mW, which is typical-only.
