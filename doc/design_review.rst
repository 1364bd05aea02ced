Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and who
worked concrete cases through it by hand. A second reading of the plan and the requirements
added four cases (R1 to R4 below). Each row gives the failing case, its severity, what the
design does about it, and the bench run, assertion or flow run that covers it. Bench runs are
named by their ``+test=`` plusarg in ``tb/merge_engine_tb.sv``.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - After the last tile of a stripe the row engine waits for an F1 that never comes, so
       the last tile's inverse pass never runs and its blocks stay inside the partition.
     - high
     - New partition input ``feed_last_tile``. After that tile's FN the sequencer runs an
       idle pass, the inverse pass and one more idle pass without waiting for feed beats.
     - ``end_of_image``: last stripe of an image, then ``ingress_tvalid`` held low, and every
       block is checked out.
   * - 2
     - With registers on both sides of the feed boundary, up to three beats are still in
       flight when the partition stops, and a single input register loses them.
     - high
     - Eight-entry feed FIFO behind the pin registers; ``feed_ready`` is high only while at
       least four entries are free.
     - ``workload`` (ingress continuous across every F1 to I change) and ``stall_sweep``.
       The top lowers ``merged_ready`` at only four positions of each pair of tile rows, so
       the partition's own bench (``tb/units/merge_plane_tb.sv``) also drives
       ``merged_ready`` stalls of 1 to 24 cycles at random offsets of every pass kind, with
       feed gaps. The feed FIFO's overflow assertion is on in both.
   * - 3
     - The column engine writes q in bit-reversed order within each group of 16, so a gap
       that is not a multiple of 16 lets a q write and an inverse read meet in one bank.
     - high
     - The gap G is a multiple of 16 and the bank bit is its lowest set bit (bit 4 or
       above); G is checked at elaboration.
     - Assertion in every SRAM wrapper that a bank never gets a read and a write in one
       cycle, on in every bench run.
   * - 4
     - The q path is longer than the window path, so inverse passes overrun the transpose
       bank that the column engine is reading.
     - medium
     - Passes start at the row-engine input; the window path and the q read are issued
       early by their own latencies.
     - The SRAM wrapper assertion on the transpose banks in ``mixed_bursts`` and ``workload``,
       which mix every pass kind.
   * - 5
     - A reset of one domain alone breaks the egress handshake (valid falls without a
       transfer) or lets the tail of a cut block out without its marks.
     - medium
     - The ISP sees only whole blocks. After a core reset alone the read side sends what is
       left of the cut block and fills the rest with filler beats; after an ISP reset alone
       the FIFO is emptied and beats are discarded up to the next block start.
     - ``core_reset`` and ``isp_reset``, each with ``egress_tready`` held low at the reset
       and an access in the first cycle after it ends.
   * - 6
     - Synchronous resets let the ports complete handshakes for up to three edges after
       the reset pin falls.
     - medium
     - Reset synchronizers assert asynchronously (two DFFASRHQNx1 per domain, outside the
       scan chains) and gate ``ingress_tready`` and ``egress_tvalid``.
     - ``reset_phases``: each reset asserted at every phase of a beat, with a port
       assertion that no handshake completes while its reset pin is low.
   * - 7
     - Forcing a rejected frame's exponent to zero is wrong if the code is signed, and an
       unread reject bit is removed by synthesis.
     - low
     - The exponent code is unsigned and 0 is its smallest value; the base carries the
       reject bit through the pin register and the feed FIFO with a keep attribute.
     - ``reject`` in the reject revision's bench: rejected middle, last and all later frames
       at p from 0 to 11, so against stored exponents of 0 and far above it. For every tile
       at p above 0 the case generator checks that the egress changes if a rejected frame
       keeps its exponent.

Budget notes
------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Note
     - Where it is watched
   * - The accumulator's write-back cycle (aligning shift, add, SRAM write data) is tighter
       than its read cycle.
     - Named in the partition's placement records in ``runs/``.
   * - Static drop is shared 0.6% to the partition and 2.4% to the top.
     - The locked limits of each level.
   * - The row-engine-to-q-write latency must stay under two passes less the gap.
     - Elaboration check of the G rule in the partition, and the latency table in
       ``doc/spec.rst``.

Cases of the second reading
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Decision
     - Covered by
   * - R1
     - A core-only reset clears the write pointer; if the pointer reaches the ISP domain
       before the reset indication, the read side sees data in an empty FIFO and sends a
       stale beat and a false block.
     - high
     - Neither pointer is cleared by a reset of one domain alone, so no Gray pointer jumps.
       The pointers clear only while both domains are in reset.
     - ``core_reset``, ``reset_phases`` and the egress FIFO unit bench (``tb/units/egress_fifo_tb.sv``), which runs each reset alone and both together over six clock ratios and five phase offsets, with a port assertion that a Gray pointer never changes by more than one bit.
   * - R2
     - After a core-only reset the engine cannot tell where the stripe stands, places every
       later block wrongly and marks the last tile late.
     - high
     - Configuration beats carry a stripe-start bit. After a core reset tile beats are
       discarded until a stripe-start beat opens a new stripe.
     - ``core_reset`` (a new stripe after the reset) and ``configuration`` (tile beats with no open stripe).
   * - R3
     - The next stripe's configuration arrives while the last tile of the current stripe
       is still in the partition, so an end-of-stripe test against a live height register
       misses the end.
     - medium
     - ``feed_last_tile`` travels with the tile and comes back as ``merged_last_tile``; the
       overlap-add ends the stripe on it and takes the width from a two-entry queue.
     - ``stall_sweep`` and ``random_stalls``, where a stripe of fewer tile rows follows a taller one directly.
   * - R4
     - The top's static drop check has no load figure for the four partitions.
     - medium
     - The command's default for a hardened block is the power of that block's own run, so
       the top counts 50.3 mW for each partition (239 mW in all). The partition's M5 pins were
       widened and the top's M6 and M7 straps sized for that load.
     - The top's static drop in its whole sign-off run: 2.34% against 2.4% (``top_08``), and
       a bound of 2.36% with the reject revision's power (``top_11``).
   * - R5
     - A reset synchronizer stage clocked on the falling edge, or ``merged_tile_start`` raised
       while ``merged_valid`` is low, passes every bench run, because the interface leaves the
       cycle of the first ``ingress_tready`` after a core reset and the marks' value without
       ``merged_valid`` open.
     - low
     - The interface gives the release of a core reset edge by edge at the top's ports and at
       the partition's reset pin, and holds ``merged_tile_start`` and ``merged_last_tile`` at
       0 while ``merged_valid`` is 0.
     - The top-level bench's release check in ``core_reset`` and ``reset_phases``, and the
       partition bench's pin checks (``stream``, ``reset``) in the partition's sign-off
       configuration. Mutants 13 and 100 of release 1.0's draw are caught, and so are 13
       and 101 of the draw after the SRAM clock gates; 25 breaks only a partition pin rule
       that the top's mutant run cannot see (``doc/mutants.rst``).

Changes for the 1.12 GHz grade
------------------------------

Each change to the RTL for the 1.12 GHz grade was read against the specification, before it
was written, by a reviewer with no part in it, who worked its cases through by hand.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - SRAM clocks gated by their chip enable, for the power that the top's static drop reads
       at 1.12 GHz (each SRAM's Liberty charges its clock pin on every edge, enabled or not,
       and the workload leaves the accumulator banks idle 19 to 29% of cycles, the transpose
       banks 8% and the line buffers 99%). The top's clock tree step took each line buffer's
       clock pin off the tree and hung it on a free-running leaf, so the new gate would have
       driven nothing, the saving would not appear and the final netlist would differ from
       the RTL.
     - high
     - The top's clock tree step takes the gate's clock pin off the tree and hangs the gate,
       not the SRAM, on the chosen leaf, counting the gate's delay in the line buffer's
       arrival.
     - The top's whole sign-off run (power, ir, equiv, rtl, timing) with the line buffers
       gated.
   * - G2
     - With its clock gated, an SRAM keeps its last read word on its outputs through a
       stall, where the kit's model drove X after an idle edge. A fault that reads the
       output outside the cycle after the read (a holding register enable stuck at 1) then
       gives the right word, so no bench run can catch it.
     - medium
     - No design change. The specification states that read data is used only in the
       cycle after the read, and a mutant of that kind that survives is listed in
       ``doc/mutants.rst`` with this reason.
     - The benches' stall runs (``stall_sweep``, ``random_stalls``, the partition bench's
       stalls) and the mutant run.
   * - G3
     - No functional fault was shown for a read, a write, a stall with ``advance`` low, scan
       shift, reset or the reject revision's patch, which applies unchanged. Each SRAM is
       clocked later by its gate, and the gate's enable (the request, which includes
       ``advance``) meets a clock-gating check at a clock earlier than the SRAM's.
     - risk
     - Watched in the layout's timing at the clock tree and in sign-off.
     - The partition's and the top's run records of the 1.12 GHz layout.
