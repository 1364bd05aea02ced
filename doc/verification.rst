Verification notes
==================

Clock window edges
------------------

The pass-type clock gates of the partition take ``advance`` AND a window, and the windows are
decoded from pass stages that move only on ``advance``. A stall on a window's first or last
slot must therefore keep the window as it is until the advance that it waits for (the
specification, section Pass-type clock gates). We check this in two ways: we count the
stalls that the design's bench meets at those slots, and a partition bench stalls at every one
of them on purpose. ``make gates`` runs both, and the failing copies below. CI runs both
(``make ci-gates``) but not the copies, and none of it is part of sign-off's bench. The figures
below come from one ``make gates`` on the commit that added these notes, and the early copies
without assertions from the script's own options named with them.

A monitor (``tb/gates/plane_gate_monitor.sv``) is bound into ``merge_plane`` by
``tb/gates/plane_gate_bind.sv`` and is compiled only in these runs. It counts advances from the
sequencer's reset, learns each pass's kind from the feed pop at its first slot and holds the
windows of the specification's table. A stall at an edge is a cycle with ``advance`` low while
the next advance is the window's first slot, or its last slot, in a pass that uses the group.
The SRAM holding registers are not counted, because their window is the cycle after a read
and does not depend on ``advance``.

Stalls in the design's bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make gate-stalls`` builds the top-level bench with the monitor in Verilator and runs the
eleven runs of ``designs/merge_engine.json``. All four partitions gave the same counts. The
table gives plane 0's stalled cycles at each edge, with the number of separate stalls in
parentheses. Every one of those stalls was begun by an empty feed buffer, none by
``merged_ready``. The runs ``workload``, ``stall_sweep``, ``core_reset``, ``isp_reset``,
``reset_phases`` and ``end_of_image`` meet no edge and are left out of the table.

.. list-table::
   :header-rows: 1

   * - Group
     - Edge (slot)
     - ``mixed_bursts``
     - ``random_stalls`` seed 1
     - ``random_stalls`` seed 2
     - ``configuration``
     - ``extremes``
   * - Window unit
     - first (0)
     - 7 (7)
     - 5 (5)
     - 10 (6)
     - 1414 (5)
     - 9 (9)
   * -
     - last (259)
     - 0
     - 10 (7)
     - 7 (5)
     - 1 (1)
     - 0
   * - Magnitude and weight
     - first (310)
     - 0
     - 8 (6)
     - 7 (4)
     - 0
     - 0
   * -
     - last (577)
     - 0
     - 9 (7)
     - 13 (9)
     - 2 (2)
     - 0
   * - Divider
     - first (322)
     - 0
     - 8 (7)
     - 2 (2)
     - 0
     - 0
   * -
     - last (592)
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Accumulator contribution
     - first (322)
     - 0
     - 16 (13)
     - 5 (5)
     - 0
     - 0
   * -
     - last (577)
     - 0
     - 9 (7)
     - 13 (9)
     - 2 (2)
     - 0
   * - Accumulator compare
     - first (323)
     - 0
     - 5 (3)
     - 7 (4)
     - 1 (1)
     - 0
   * -
     - last (578)
     - 0
     - 14 (10)
     - 9 (8)
     - 1 (1)
     - 0

The divider's last slot is never met. It falls in the inverse pass that follows the next
tile's first frame, and an inverse pass does not wait for the feed, so only ``merged_ready``
can stall it there. The stalls of ``merged_ready`` that the top's runs do make (6,717 cycles in
``stall_sweep``, 256 and 118 in ``random_stalls``) met no edge at all.

Partition bench
~~~~~~~~~~~~~~~

``tb/units/merge_plane_gates_tb.sv`` drives the partition with the vectors of the partition
bench (``tests/cases/units/merge_plane_feed.mem`` and ``merge_plane_expect.mem``, from the
reference model), sends a beat in every cycle that ``feed_ready`` allows and compares every
merged sample with the model. It reads the monitor's count of advances and lowers
``merged_ready`` a cycle ahead, so that ``advance`` is low exactly at the chosen slots of every
pass. A run fails if one of its edges is not met by a ``merged_ready`` stall in a pass that
uses the group. ``make gate-bench`` runs it through ``tb/gates/gate_bench.py`` in Verilator
and in the simulator.

.. list-table::
   :header-rows: 1

   * - Run
     - Stalled slots
     - Stall length
   * - ``test=edges,edges=all,hold=1``
     - first and last slot of every group
     - 1 cycle
   * - ``test=edges,edges=all,hold=5``
     - as above
     - 5 cycles
   * - ``test=divider_last,edges=divider_last,hold=1``
     - the divider's last slot alone
     - 1 cycle
   * - ``test=last_two,edges=last,lead=1,hold=5``
     - every last slot and the slot before it
     - 5 cycles

All four runs pass in both simulators on the RTL. Each meets every chosen edge, 26 or 27 times
for the forward groups and 6 times for the divider.

Early-closing copies
~~~~~~~~~~~~~~~~~~~~

``make gate-bench-early`` copies ``rtl/`` into the build folder, edits one window in the copy's
sequencer and runs the bench on it, which must then fail. Two kinds of copy are made for the
window unit, the magnitude pipeline and the divider:

- In an early copy the window leaves out the last slot of the point that closes it (the
  divider's last q write, the row input's slot 255 or the accumulator read's slot 255).
- In an ahead copy the window runs one slot ahead of that point for every cycle that
  ``advance`` has been low, as a window register loaded on every clock would. It closes early
  only after a stall.

.. list-table::
   :header-rows: 1

   * - Copy
     - Window unit
     - Magnitude and weight
     - Divider
   * - early, with the RTL's assertions
     - 8 of 8 runs fail
     - 8 of 8 runs fail
     - 8 of 8 runs fail
   * - early, without assertions (Verilator)
     - 0 of 4 fail
     - 0 of 4 fail
     - 0 of 4 fail
   * - early by two slots, without assertions (Verilator)
     - 4 of 4 fail
     - 4 of 4 fail
     - 4 of 4 fail
   * - ahead, without assertions (Verilator)
     - 2 of 4 fail
     - 1 of 4 fail
     - 1 of 4 fail

The early copies are caught by the partition's assertion that every advance inside a window
clocks its group. The model comparison alone does not see them, because the last slot of
each of these windows carries no data: the group's output is taken at that slot from the
register that the slot before it loaded. The specification lets a window close late, and these
close exactly one slot late. Leaving out two slots fails the comparison in every run
(``tb/gates/gate_bench.py --early GROUP --no-assert --short 2``, not part of the target).

The ahead copies are the stall hazard itself. Without assertions they fail the comparison in
the run that stalls for five cycles at the slot before each last slot, where the window
register would have run past its close. The divider's copy fails only there, with the first
merged sample of the first tile wrong.

Not covered: the accumulator's contribution and compare groups are counted and stalled but
have no failing copy, because their windows are decoded inside the accumulator from its own
controls. The reject revision's benches were not counted.
