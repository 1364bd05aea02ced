Mutants that survive
====================

The sign-off mutant check changes one bit of the RTL at a time and runs the top-level
testbench (``tb/merge_engine_tb.sv``) on the result. It runs in two configurations:

- ``signoff/merge_plane.toml`` mutates the partition. The four planes share the module, so all
  four carry the mutant, and the top's RTL around them keeps its assertions.
- ``signoff/merge_engine.toml`` mutates the whole top with the partitions inside it. A
  mutant in partition logic then lands in one plane only (``u_plane2`` for every survivor of
  the current draw).

The mutated level is read without its assertions, so a mutant is caught by what the testbench
sees at the top's ports (the egress beats against the reference model, the AXI4-Stream and
reset rules, and the watchdog) and, in the partition configuration, by the assertions of the
top's own RTL. A survivor is answered with a better test wherever the
specification defines some behaviour that shows it, and the RTL is not changed to remove one.

We went through the ten survivors of the current draw against the RTL and
``doc/interface.rst``. None of them changes a behaviour that the specification defines at the
top's ports, so the testbench has no new check or run for them, and all ten still survive.
We also ran each of them through the eleven bench runs with both ports traced. The egress
beats and the ingress handshakes matched the unmutated design cycle for cycle in every run,
except for mutant 13 after a core reset (see below).

The check passes at both levels.

.. list-table::
   :header-rows: 1

   * - Configuration
     - All mutants caught
     - Control mutants caught
     - Survivors
   * - ``merge_plane``
     - 26 of 30 (86.7%), one more proved equivalent
     - 17 of 20 (85%)
     - 3, 9, 13, 23, 96, 100, 103
   * - ``merge_engine``
     - 27 of 30 (90%)
     - 20 of 20 (100%)
     - 6, 8, 25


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
   * - 13
     - ``reset_sync.sv:21``, stage 2 of the partition's reset synchronizer clocked on the
       falling edge.
     - The partitions leave reset one cycle earlier. After a core reset ``ingress_tready``
       then falls for one cycle instead of two once the skid buffer has filled, and the
       stream that follows runs one cycle earlier with the same beats. The interface gives
       neither the partition's reset latency nor that length.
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
   * - 100
     - ``plane_sequencer.sv:362``, ``merged_tile_start`` raised at slot 0 of every pass
       instead of inverse passes only.
     - The extra pulses come with ``merged_valid`` low. The top reads
       ``merged_tile_start`` only in an assertion that waits for ``merged_valid``, and the
       interface does not say what the mark shows while ``merged_valid`` is low.
   * - 103
     - ``plane_accumulator.sv:283``, weight bank 1 written during stalls as well.
     - A write held at the add point or the q write point is repeated in each stalled cycle
       with the address and data that the next enabled cycle writes. Reads wait for the
       pipeline to advance, so no read of the bank falls in between.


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
     - Plane 2 leaves reset one cycle before the other three. The top sends feed beats only
       while all four ``feed_ready`` are high and every sequencer waits for the first beat,
       so the planes stay in lock-step and the ports see no change.

Open points
-----------

Two of the reasons above rest on behaviour that ``doc/interface.rst`` leaves open:

- how many cycles the partitions take to leave reset after the top's synchronizer releases,
  and so how long ``ingress_tready`` is low after the first beats that follow a core reset
  (two cycles in the RTL),
- the value of ``merged_tile_start`` while ``merged_valid`` is low.

If the interface fixes the first, mutant 13 can be caught at the ingress port. The second can
only be seen at the partition's own pins, which the top-level testbench does not reach.
