Mutants that survive
====================

The sign-off mutant check changes one bit of the RTL at a time and runs the benches on the
result. The draw depends on the RTL text and the benches only, so the two speed grades'
configurations of a level draw the same mutants. The check runs in these configurations:

- ``signoff/merge_plane.toml`` and ``signoff/merge_plane_fast.toml`` mutate the partition. The
  four planes share the module, so all four carry the mutant. Two benches run: the top-level
  testbench (``tb/merge_engine_tb.sv``), in which the top's RTL around the planes keeps its
  assertions, and the partition's own bench (``tb/units/merge_plane_tb.sv``, runs ``stream``
  and ``reset``), which drives one ``merge_plane`` at its pins.
- ``signoff/merge_engine.toml`` and ``signoff/merge_engine_fast.toml`` mutate the whole top
  with the partitions inside it, flattened into one module. A mutant in partition logic then
  lands in one plane only (``u_plane2`` for every survivor of the current draw). Only the
  top-level testbench runs here.
- The ``_reject`` configurations do the same for the alignment reject revision.

The mutated level is read without its assertions. The top-level testbench catches a mutant by
what it sees at the top's ports: the egress beats against the reference model, the
AXI4-Stream and reset rules with the release of the core reset edge by edge, and the
watchdog. The sign-off does not let a bench reach inside the design, so the rules of the
partition's pins are checked by the partition bench alone, and only in the partition
configurations.

For release 1.2 the testbench (``tb/``, ``tests/cases/`` and ``eco/reject_tb.patch``) was open
to better tests for the survivors, and we examined each one again. None of them changes a
port of its level for any input that the interface allows, so none got a new test, and the
benches and cases are those of release 1.1. Only mutant 25 of the top's draw changes a
partition's pins, and the top's mutant run has no bench that sees them. Each survivor is
listed below with the reason that no bench can catch it and with what a test would need to
see. A lock-step comparison of each survivor with the unmutated RTL (below) backs these
reasons. The RTL is not changed to remove a survivor.


Release 1.3 draw
----------------

The pass-type clock gates changed the text of the sequencer, the accumulator, the partition's
top module and the SRAM wrappers, so the partition's draw changed. The figures come from the
whole sign-off runs of the release 1.3 build from a clean checkout (run ``release_04``):

.. list-table::
   :header-rows: 1

   * - Configurations
     - All mutants caught
     - Control mutants caught
     - Survivors
     - Not counted
   * - ``merge_plane``, ``merge_plane_fast``
     - 28 of 30 (93.3%)
     - 18 of 20 (90%)
     - 3, 7, 96, 105
     - 1 proved equivalent; 11, 23 and 100 set aside and redrawn

By the design's own bench alone, which binds at a release, the partition has 93.3% and 85%.
The survivors are the same changes as survivors of the release 1.2 draw, at new numbers or
lines, and their reasons below stand:

- 3 is the release 1.2 draw's 3 (``plane_sequencer.sv:346``). The compare that it breaks now
  also feeds the window unit's clock window, which then also opens in idle passes at the row
  point. That clocks the window unit in passes whose samples no later point takes, so no port
  changes.
- 7 is the release 1.2 draw's 8 (``plane_transpose.sv:22``).
- 96 is unchanged.
- 105 is the release 1.2 draw's 104 (``plane_accumulator.sv:294``).

No survivor lies in the new window decodes or gate enables. Note that the mutated level is
read without its assertions, so a window that closed one slot early, which the bit-exact
output does not show (``doc/verification.rst``), would be left to the window assertions of
the unmutated benches.


Current draws
-------------

The release 1.2 draws, kept for the reasons below. The figures come from the mutant and coverage checks run alone on commit 3bf9512
(``signoff run signoff/NAME.toml --only mutants,coverage``) in the four 1.06 GHz
configurations, base and reject. The RTL and benches are those of commit f3c219f, which gated
the SRAM clocks, and no later commit changes them. Each run's ``mutants/mutants.csv`` has the
same mutants and verdicts, row for row, as the last whole sign-off run of release 1.1 in the same
configuration, and the ``_fast`` configurations were not run again. In release 1.1 we
compared the two grades' tables. The partition's are identical, and the top's differ only in
the run that is named as failing first (``isp_reset`` at 1.06 GHz, ``random_stalls`` with
seed 1 at 1.12 GHz). Both checks pass at both levels, and coverage is 100% of lines and
branches in all four reports. The mutant check took 162 s for the partition and 291 s for the
top on 4 cores.

.. list-table::
   :header-rows: 1

   * - Configurations
     - All mutants caught
     - Control mutants caught
     - Survivors
     - Not counted
   * - ``merge_plane``, ``merge_plane_fast``
     - 27 of 30 (90%)
     - 18 of 20 (90%)
     - 3, 8, 23, 96, 104
     - 11 proved equivalent, 12 set aside
   * - ``merge_engine``, ``merge_engine_fast``
     - 27 of 30 (90%)
     - 20 of 20 (100%)
     - 6, 8, 25
     - none

At a release the sign-off counts the design's own bench alone, which is the top-level
testbench at both levels. Mutant 101 is caught by the partition bench only, so the partition
then has 27 of 30 (90%) and 17 of 20 control mutants (85%), above the bars of 85% and 70%.

The scores are those of release 1.0. Gating the SRAM clocks changed the text of the three
SRAM wrappers, and with it the partition's draw. Mutants 9 and 103 of the draw before the
gates (commit a5d495a, whose RTL and benches release 1.0 kept) are now 8 and 104, with the
same changes, and 12 is new. The top's survivors keep their numbers and changes.


SRAM clock gates
----------------

Each SRAM wrapper now runs the macro's clock only in cycles with a read or write request
(Design review, row G2). The macro then keeps its last word on ``rd_data`` through idle
cycles, where the kit's model drove X after an idle edge. The design uses read data only in
the cycle after the read (Burst merge engine, section Holding registers). A fault that reads
``rd_data`` later, such as a holding register enable stuck at 1, would now get the right word
from the held output and pass every bench run. No mutant of that kind is in the current
draws.

Three mutants of the partition's draw act on the gated clocks:

- 12 holds sum bank 1's clock gate open, so the bank is clocked in every cycle and its read
  data goes to X after each idle edge, as before the gates. The holding register takes the
  read word on the edge that ends the cycle after the read, which is the same edge on which
  the output goes unknown, and nothing reads ``rd_data`` later. The sign-off sets it aside
  without proof as a change to a RAM's pins while idle, and draws another mutant in its place.
- 8 and 104 add write requests in stalled cycles, so the bank is now also clocked during a
  stall and its ``rd_data`` changes to the old word at the write address. Their reasons below
  cover this.


Caught by the reset and pin rules
---------------------------------

The interface gives the release of the core reset edge by edge, at the top's ports and at the
partition's ``rst_core_n`` pin, and holds ``merged_tile_start`` and ``merged_last_tile`` at 0
whenever ``merged_valid`` is 0 (Burst merge engine interface, sections Partition ports and
Release of the core reset). The counts were read from traces of the unmutated design in
every core reset of the ``core_reset`` and ``reset_phases`` runs and at power-up, and the
marks were counted in all eleven runs. Two mutants that survived before these checks
(commit 8a5ff73, when the partition caught 26 of 30 and 17 of 20) are in the current draw as
13 and 101, and both are caught.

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
   * - 101
     - ``plane_sequencer.sv:362``, ``merged_tile_start`` raised at slot 0 of every pass
       instead of inverse passes only.
     - The partition bench (the table names its run ``reset``), whose check of the marks
       without ``merged_valid`` fires in the first forward pass. The top reads the mark only
       with ``merged_valid``, so the top-level testbench cannot see it.

Each of these checks was also seen to fail on a mutant applied by hand to a copy of the RTL
outside the repository, in Verilator and in the four-state simulator, before the SRAM clock
gates:

- the top-level release check on mutant 13 (``ingress_tready`` 1 at edge 7), on the top's own
  synchronizer with stage 2 on the falling edge (1 at edge 2), and on ``ingress_tready`` gated
  by the later reset register (0 at edge 3),
- the partition's ``feed_ready`` count on mutant 13 and on stage 1 on the falling edge (1 at
  edge 3),
- the marks check on mutant 101 (``merged_tile_start``) and on ``merged_last_tile`` taken
  without the pipeline enable (1 during a stall of the last tile's inverse pass).


Partition configurations
------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 25 45 25

   * - #
     - Change
     - Why no bench run catches it
     - What a test would need to see
   * - 3
     - ``plane_sequencer.sv:340``, bit 0 of ``row_tag.kind`` stuck at 1, so
       ``row_forward`` is also high in idle and wait passes.
     - The row engine then transforms the window output in those passes instead of zeros.
       Its output reaches the transpose write point L_ROW (24) enabled cycles later, in the
       same pass, where ``t_write`` is low for the idle tag, so neither bank is written. The
       engine's groups of 16 share no state, so the next pass comes out unchanged.
     - The write data on the transpose banks' pins while no write is requested. No port or
       partition pin changes for any input.
   * - 8
     - ``plane_transpose.sv:22``, transpose bank 0 written in every cycle in which
       ``write_bank`` is 0, whether or not the pipeline advances or the pass writes.
     - The write address and data hold while ``advance`` is low, so a stalled cycle writes
       the word that the next enabled cycle writes. An idle pass of even parity fills bank 0
       with unused words, and the next even forward or inverse pass writes all 256 again
       before the column engine reads them. The read point is one pass behind the write
       point and the parity changes every pass, so bank 0 is never read while it is the
       write bank. The only exception is after a reset, when both points are idle until the
       first pass arrives. The extra writes also clock the bank in stalled cycles, which
       changes its ``rd_data``. Only after a pass's last read of bank 0 can that word still be
       wanted, and the holding register takes it on the same edge. After a stall the column
       read register takes the holding register, not ``rd_data``.
     - A check inside the partition that a transpose bank is written only in enabled cycles
       of a writing pass.
   * - 23
     - ``plane_accumulator.sv:144``, ``compare_bank[0]`` loses its reset.
     - While the partition is in reset, ``advance`` is low (the sequencer waits for a beat
       at its last slot and the feed buffer is empty), so the register keeps a value from
       before the reset until the first enabled cycle after it. Until then it only chooses
       the stored word at the compare point. The align registers take that word on the first
       enabled edge, and the add point that gets it next has its write, tail and divide
       controls still cleared, so it is never written, held or divided.
     - The compare point's choice, or the sum and weight banks' write data, in the first
       cycles after a reset.
   * - 96
     - ``plane_feed_fifo.sv:70``, feed buffer entry 0 loaded whenever the write pointer is
       0, with or without a push.
     - The entry under the write pointer holds no beat still to be read. It is either free
       or, in a full buffer, the oldest beat, which the head register already holds. The
       head register loads the entry at ``read_next``, which equals the write pointer only
       with one beat left, and then it takes the beat being pushed instead.
     - The contents of entry 0 inside the feed buffer.
   * - 104
     - ``plane_accumulator.sv:283``, weight bank 1 written during stalls as well.
     - The add point and the q write point hold their address and data while ``advance`` is
       low, so each stalled cycle repeats the write that the next enabled cycle makes. Reads
       wait for the pipeline to advance, so no read of the bank falls in between. The extra
       writes clock the bank in stalled cycles and change its ``rd_data``. A word read just
       before the stall is taken by the holding register on the first stalled edge, and the
       compare and q read points take the holding register after a stall.
     - A check inside the partition that a weight bank is written only in enabled cycles.

The partition bench stalls ``merged_ready`` for 1 to 24 cycles at random points of every
pass, and mutants 8 and 104 survive it, as their reasons predict.

.. list-table:: Mutants not counted
   :header-rows: 1
   :widths: 5 35 60

   * - #
     - Change
     - Verdict
   * - 11
     - ``plane_pass_stage.sv:30``, bit 6 (``pair``) of the transpose write point's tag
       stuck at 0.
     - Proved equivalent. The transpose write point uses only the kind and parity of its
       tag.
   * - 12
     - ``sram_256x64.sv:27``, sum bank 1's clock gate enabled in every cycle.
     - Set aside by the sign-off as a change to a RAM's pins while idle (see SRAM clock
       gates above).


Top configurations
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 25 45 25

   * - #
     - Change
     - Why no bench run catches it
     - What a test would need to see
   * - 6
     - ``plane_divider.sv:68``, in ``u_plane2``, a leading one at bit 22 of the weight total
       taken as bit 18.
     - A total whose q is written is 0 or at least 2\ :sup:`27`, because a nonzero weight
       contribution is wm << 12 with wm of at least 32,768, and the aligned sum keeps its
       largest-exponent term unshifted.
     - A weight total between 2\ :sup:`22` and 2\ :sup:`23` at the divider, which no input
       of the partition gives.
   * - 8
     - ``plane_sequencer.sv:114``, in ``u_plane2``, bit 1 of ``pass`` stuck at 0 in the
       compare with ``PASS_WAIT``.
     - The compare then also matches code 7, which no pass uses. ``pass`` is loaded only
       from its reset value and from ``next_pass``, so the mutant is equivalent. It was not
       proved equivalent on the flattened top, so it counts as a survivor.
     - Nothing. No test can see it.
   * - 25
     - ``reset_sync.sv:13``, stage 1 of ``u_plane2``'s reset synchronizer clocked on the
       falling edge.
     - Plane 2 raises ``feed_ready`` at edge 5 of the release instead of edge 6, and the
       other three planes at edge 6 as specified. The decoder waits for all four, so the
       top's ports do not change, and every sequencer waits for the first beat, so the
       planes stay in lock-step.
     - The partition bench's ``feed_ready`` count on ``u_plane2``'s pins. That bench runs
       only in the partition configurations, and in this one a bench may not look inside
       the design. It survives for that reason alone.


Lock-step comparison
--------------------

For release 1.2 we ran each survivor beside the unmutated RTL and compared their pins in
every cycle. Each change was applied by hand, as the sign-off's table gives it, to a copy of
the RTL outside the repository. The top's survivors lie in partition logic, so they were
applied to the partition too. A scratch bench drove one ``merge_plane`` at its pins under the
boundary rules, as the partition bench does, played the feed vectors of ``tests/cases/units``
in a loop, and wrote every pin in every cycle. It also wrote the signal that each change acts
on, to show that the runs reach it. The bench and the copies are not kept, because they serve
this analysis only.

Each build ran the same 21 runs of 300,000 cycles: three seeds, each with seven mixes of
``merged_ready`` stalls (starting in 0 to 50% of cycles, 1 to 24 cycles long, one in thirty up
to 600), feed gaps (0 to 30% of cycles) and core resets (none, or one every 2,500 to 10,000
cycles on average, held low for 8 to 40 cycles at random times). The runs hold 6.3 million
cycles, 749 core resets after power-up, 263,302 merged samples and 2.37 million cycles with
all eight feed buffer entries in use.

.. list-table::
   :header-rows: 1
   :widths: 8 12 40 20 20

   * - #
     - Level
     - Signal written
     - Cycles in which it differed
     - Cycles in which a pin differed
   * - 3
     - partition
     - ``row_forward`` and the row engine's input
     - 1,128,415
     - 0
   * - 8
     - partition
     - write request of transpose bank 0
     - 2,164,785
     - 0
   * - 23
     - partition
     - ``compare_bank[0]``
     - 2,110
     - 0
   * - 96
     - partition
     - feed buffer entry 0
     - 1,497,074
     - 0
   * - 104
     - partition
     - write request of weight bank 1
     - 1,179,809
     - 0
   * - 6
     - top
     - the divider's ``lead``
     - 0
     - 0
   * - 8
     - top
     - none
     -
     - 0
   * - 25
     - top
     - none
     -
     - after every reset, in all 21 runs

``merged_sample`` was compared both with ``merged_valid`` and in every cycle, with the same
result. Mutant 25 raised ``feed_ready`` one edge early after every reset, which shows that the
comparison sees a change at the pins when there is one. The weight total at the divider was
0 or had its leading one at bits 27 to 30 in every cycle, so mutant 6 was never reached, as
its reason says. Mutant 23 changed its register only in runs with core resets, after a reset
that fell on an enabled edge.

The same changes on a copy of the reject revision's patched RTL, with its mutant 7 for the
base's 6, gave the same result in the same 21 runs, in which the feed vectors carry reject
flags. No pin changed but for mutant 25. Their own signals were not written there.


Reject revision
---------------

The reject revision is the base with ``eco/reject_rtl.patch`` and ``eco/reject_tb.patch``
applied to a copy by ``make reject-src``. Its benches compare with the reference model with
the reject option on. The top-level testbench adds the run ``reject`` and plays its workload
on the case ``workload_reject``, and the partition bench reads expected samples with the
flagged frames dropped.

The figures come from the runs of the mutant and coverage checks named under Current draws,
in ``merge_plane_reject`` and ``merge_engine_reject``. Each table has the same mutants and
verdicts, row for row, as release 1.1's whole sign-off run of ``merge_plane_reject`` and
``merge_engine_fast_reject``, and the tables of ``merge_plane_reject`` and
``merge_plane_fast_reject`` were identical in that release. All reports give 100% of lines and
branches. The mutant check took 174 s for the partition and 303 s for the top.

.. list-table::
   :header-rows: 1

   * - Configurations
     - All mutants caught
     - Control mutants caught
     - Survivors
     - Not counted
   * - ``merge_plane_reject``, ``merge_plane_fast_reject``
     - 27 of 30 (90%)
     - 18 of 20 (90%)
     - 3, 8, 23, 96, 104
     - 11 proved equivalent, 12 set aside
   * - ``merge_engine_reject``, ``merge_engine_fast_reject``
     - 27 of 30 (90%)
     - 20 of 20 (100%)
     - 7, 8, 25
     - none

The partition's draw is the base's, with the same verdicts. The top's draw has one new
mutant, 6, in which ``u_plane1``'s head register takes the reject bit as 0 when it loads from
an entry (``plane_feed_fifo.sv:103``). The run ``reject`` catches it. Mutant 7 of the reject
draw is mutant 6 of the base draw (``plane_divider.sv:68``), base mutant 7 (the reset of
``u_plane0``'s feed buffer count) is not drawn, and the others keep their numbers.

Every survivor is a base survivor on a line that the reject patch leaves alone, and the
reasons given above hold for it. A rejected frame adds a contribution of weight 0 and
exponent 0, which adds nothing at the compare point, so the weight total is still 0 or at least
2\ :sup:`27` for mutant 7. In the patched copy mutant 3 is at ``plane_sequencer.sv:364``, 23
at ``plane_accumulator.sv:146``, 104 at ``plane_accumulator.sv:285`` and 8 of the top at
``plane_sequencer.sv:118``.

Neither draw has a mutant in the three flag registers or in the cleared contribution. Before
the SRAM clock gates (commit 871598a) we applied eleven changes by hand to a copy of the
patched RTL outside the repository and ran the twelve runs of the top-level testbench in
Verilator on each. They were not repeated on the gated RTL, which changes none of these
lines.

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
