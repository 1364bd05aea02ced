Mutants that survive
====================

The sign-off mutant check changes one bit of the RTL at a time and runs the benches on the
result. It runs in two configurations:

- ``signoff/merge_plane.toml`` mutates the partition. The four planes share the module, so all
  four carry the mutant. Two benches run: the top-level testbench (``tb/merge_engine_tb.sv``),
  in which the top's RTL around the planes keeps its assertions, and the partition's own bench
  (``tb/units/merge_plane_tb.sv``, runs ``stream`` and ``reset``), which drives one
  ``merge_plane`` at its pins.
- ``signoff/merge_engine.toml`` mutates the whole top with the partitions inside it, flattened
  into one module. A mutant in partition logic then lands in one plane only (``u_plane2`` for
  every survivor of the current draw). Only the top-level testbench runs here.

The mutated level is read without its assertions. The top-level testbench catches a mutant by
what it sees at the top's ports: the egress beats against the reference model, the
AXI4-Stream and reset rules with the release of the core reset edge by edge, and the
watchdog. The sign-off does not let a bench reach inside the design, so the rules of the
partition's pins are checked by the partition bench alone, and only in the partition
configuration. A survivor is answered with a better test wherever the specification defines
some behaviour that shows it, and the RTL is not changed to remove one.

The figures below come from ``signoff run CONFIG --only lock,design,bench,coverage,mutants``
on commit 8a5ff73 (before) and a5d495a (after), with the draw that the configuration fixes, so
the mutant numbers are the same in both. The check passes at both levels in both.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Commit
     - All mutants caught
     - Control mutants caught
     - Survivors
   * - ``merge_plane``
     - 8a5ff73
     - 26 of 30 (86.7%), one more proved equivalent
     - 17 of 20 (85%)
     - 3, 9, 13, 23, 96, 100, 103
   * - ``merge_plane``
     - a5d495a
     - 27 of 30 (90%), one more proved equivalent
     - 18 of 20 (90%)
     - 3, 9, 23, 96, 103
   * - ``merge_engine``
     - 8a5ff73
     - 27 of 30 (90%)
     - 20 of 20 (100%)
     - 6, 8, 25
   * - ``merge_engine``
     - a5d495a
     - 27 of 30 (90%)
     - 20 of 20 (100%)
     - 6, 8, 25

Coverage stays at 100% of lines and branches at both levels. With the top-level release
check alone (commit ab61e72) the partition configuration caught 27 of 30 and 17 of 20, and
mutant 100 still survived.


Caught by the reset and pin rules
---------------------------------

``doc/interface.rst`` now gives the release of the core reset edge by edge, at the top's ports
and at the partition's ``rst_core_n`` pin, and says that ``merged_tile_start`` and
``merged_last_tile`` are 0 whenever ``merged_valid`` is 0. The counts were read from traces of
the unmutated design in every core reset of the ``core_reset`` and ``reset_phases`` runs and
at power-up, and the marks were counted in all eleven runs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 60

   * - #
     - Change
     - Caught by
   * - 13
     - ``reset_sync.sv:21``, stage 2 of the partition's reset synchronizer clocked on the
       falling edge.
     - The top-level testbench, run ``reset_phases``. The partitions leave reset one edge
       early and the decoder's copy of ``feed_ready`` is 1 from edge 6, so ``ingress_tready``
       is 1 at edge 7 of the release instead of 0. The partition bench also catches it, since
       ``feed_ready`` is 1 at edge 3 of its own count instead of edge 4.
   * - 100
     - ``plane_sequencer.sv:362``, ``merged_tile_start`` raised at slot 0 of every pass
       instead of inverse passes only.
     - The partition bench, whose check of the marks without ``merged_valid`` fires in the
       first forward pass. The top reads the mark only with ``merged_valid``, so the
       top-level testbench cannot see it.

Each new check was also seen to fail on a mutant applied by hand to a copy of the RTL outside
the repository, in Verilator and in the four-state simulator:

- the top-level release check on mutant 13 (``ingress_tready`` 1 at edge 7), on the top's own
  synchronizer with stage 2 on the falling edge (1 at edge 2), and on ``ingress_tready`` gated
  by the later reset register (0 at edge 3),
- the partition's ``feed_ready`` count on mutant 13 and on stage 1 on the falling edge (1 at
  edge 3),
- the marks check on mutant 100 (``merged_tile_start``) and on ``merged_last_tile`` taken
  without the pipeline enable (1 during a stall of the last tile's inverse pass).


Partition configuration
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 60

   * - #
     - Change
     - Why no test can catch it
   * - 3
     - ``plane_sequencer.sv:340``, bit 0 of ``row_tag.kind`` stuck at 1, so
       ``row_forward`` is also high in idle passes.
     - The row engine then transforms the window output in idle passes. Those results are
       never written to a transpose bank, because ``t_write`` is low for the idle tag at
       the matching slot, and the engine's groups of 16 share no state with the next pass.
   * - 9
     - ``plane_transpose.sv:22``, transpose bank 0 written in every cycle in which
       ``write_bank`` is 0, whether or not the pipeline advances or the pass writes.
     - A stalled cycle repeats the address and data that the next enabled cycle writes. An
       idle pass of even parity fills bank 0 with unused data, and the next even forward or
       inverse pass writes all 256 words again before the column engine reads them, since
       the read and write parities always differ.
   * - 23
     - ``plane_accumulator.sv:144``, ``compare_bank[0]`` loses its reset.
     - The register is loaded at the first enabled cycle after a reset. The word it selects
       in that cycle reaches only the add point, whose write, tail and divide controls are
       still cleared, so it is never written, held or divided.
   * - 96
     - ``plane_feed_fifo.sv:70``, feed buffer entry 0 loaded whenever the write pointer is
       0, with or without a push.
     - The entry under the write pointer holds no beat still to be read. It is either free
       or, in a full buffer, the oldest beat, which the head register already holds.
   * - 103
     - ``plane_accumulator.sv:283``, weight bank 1 written during stalls as well.
     - A write held at the add point or the q write point is repeated in each stalled cycle
       with the address and data that the next enabled cycle writes. Reads wait for the
       pipeline to advance, so no read of the bank falls in between.

The partition bench stalls ``merged_ready`` for 1 to 24 cycles at random offsets of every
pass, which the top never does, and mutants 9 and 103 still survive it, as their reasons
predict.


Top configuration
-----------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 60

   * - #
     - Change
     - Why no test can catch it
   * - 6
     - ``plane_divider.sv:68``, in ``u_plane2``, a leading one at bit 22 of the weight total
       taken as bit 18.
     - A total whose q is written is 0 or at least 2\ :sup:`27`, because a nonzero weight
       contribution is wm << 12 with wm of at least 32,768, and the aligned sum keeps its
       largest-exponent term unshifted.
   * - 8
     - ``plane_sequencer.sv:114``, in ``u_plane2``, bit 1 of ``pass`` stuck at 0 in the
       compare with ``PASS_WAIT``.
     - The compare then also matches code 7, which no pass uses. ``pass`` is loaded only
       from its reset value and from ``next_pass``, so the mutant is equivalent.
   * - 25
     - ``reset_sync.sv:13``, stage 1 of ``u_plane2``'s reset synchronizer clocked on the
       falling edge.
     - Plane 2 raises ``feed_ready`` at edge 5 of the release instead of edge 6, and the other
       three planes at edge 6 as specified. The decoder waits for all four, so the top's ports
       do not change, and every sequencer waits for the first beat, so the planes stay in
       lock-step. The change breaks the partition's ``feed_ready`` count, which the partition
       bench checks, but that bench runs only in the partition configuration, and in this one
       the bench may not look at ``u_plane2``'s pins. It survives for that reason alone.


Reject revision
---------------

The reject revision is the base with ``eco/reject_rtl.patch`` and ``eco/reject_tb.patch``
applied to a copy by ``make reject-src``. Its benches compare with the reference model with
the reject option on. The top-level testbench adds the run ``reject`` and plays its workload
on the case ``workload_reject``, and the partition bench reads expected samples with the
flagged frames dropped.

The figures come from ``signoff run CONFIG --only lock,design,bench,coverage,mutants`` on
commit 871598a. The revision had no sign-off configurations of its own yet, so CONFIG was a
copy of ``signoff/merge_plane.toml`` or ``signoff/merge_engine.toml`` whose design description
is ``designs/merge_plane_reject.json`` or ``designs/merge_engine_reject.json``, with the
partition bench taken from the patched copy. Both checks pass at both levels, and coverage is
100% of lines and branches.

.. list-table::
   :header-rows: 1

   * - Configuration
     - All mutants caught
     - Control mutants caught
     - Survivors
   * - ``merge_plane``, reject
     - 27 of 30 (90%), one more proved equivalent
     - 18 of 20 (90%)
     - 3, 9, 23, 96, 103
   * - ``merge_engine``, reject
     - 27 of 30 (90%)
     - 20 of 20 (100%)
     - 7, 8, 25

The partition's draw is the base's. The top's draw has one new mutant, 6, in which
``u_plane1``'s feed buffer takes the reject bit of its head register as 0
(``plane_feed_fifo.sv:103``). The run ``reject`` catches it. Every survivor is a base
survivor on a line that the reject patch leaves alone, and the reasons given above hold for
it. Mutant 7 of the reject draw is mutant 6 of the base draw (``plane_divider.sv:68``), and
the others keep their numbers. In the patched copy mutant 3 is at ``plane_sequencer.sv:364``,
23 at ``plane_accumulator.sv:146``, 103 at ``plane_accumulator.sv:285`` and 8 at
``plane_sequencer.sv:118``.

Neither draw has a mutant in the three flag registers or in the cleared contribution, so we
applied eleven changes by hand to a copy of the patched RTL outside the repository and ran
the twelve runs of the top-level testbench in Verilator on each.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Change in ``plane_sequencer.sv`` or ``plane_accumulator.sv``
     - Runs that fail
   * - flag on the reference frame kept (``frame != 0`` dropped)
     - ``configuration``, ``reject``
   * - exponent of a rejected contribution not cleared
     - ``workload``, ``random_stalls`` (both seeds), ``reject``
   * - weight of a rejected contribution not cleared
     - ``reject``
   * - ``acc_reject`` also loaded while the pipeline is stalled
     - ``random_stalls`` (both seeds), ``reject``
   * - ``acc_reject`` loaded at accumulator slot 0 instead of 255
     - ``workload``, ``random_stalls`` (both seeds), ``reject``
   * - ``acc_reject`` loaded from ``current_reject``
     - ``workload``, ``random_stalls`` (both seeds), ``reject``
   * - ``current_reject`` loaded at every pop, not only a frame's first
     - ``workload``, ``random_stalls`` (both seeds), ``reject``
   * - ``current_reject`` and ``previous_reject`` without reset
     - none
   * - ``acc_reject`` without reset
     - none
   * - ``previous_reject`` loaded at slot 255 while stalled
     - none
   * - ``current_reject`` loaded at slot 0 of a frame pass while stalled
     - none

Only ``reject`` sees the weight change, because a zero exponent shifts the rejected weight
right by the stored exponent, and only its tiles at p = 0 keep that exponent at 0. The four
changes that pass cannot be seen at the ports:

- After a reset each flag is loaded before it is read. ``current_reject`` takes 0 at the
  first frame's head, since a flag on a tile's first frame is dropped, ``previous_reject``
  takes that at the end of the pass, and ``acc_reject`` takes it at accumulator slot 255,
  before the first frame pass reaches the accumulator. The core reset of the run ``reject``
  falls with all three at 1, and the tiles after it come out right.
- ``previous_reject`` is read only at accumulator slot 255, once a pass. While the pipeline is
  stalled at row slot 255 no frame head is popped, so ``current_reject`` does not change and
  the early load gives the value of the wrap that follows.
- While the pipeline is stalled at slot 0 of a frame pass, ``current_reject`` may take the
  flag of a head that is not yet valid. The pop that ends the stall loads it again, and it is
  read only at the wrap that ends the pass.
