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

Spare cells and the metal-only revision (release 1.2)
-----------------------------------------------------

The spare plan (Floorplan, section Spare cells) and the metal-only change (Alignment reject
ECO, section Metal-only change) were each read against the specification and the sign-off
command's rules by a reviewer with no part in them.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The pool serves one end of the change only. In release 1.1's reject layout the
       contribution registers stand at x 40 to 59 um and y 50 to 81 um, but
       ``current_reject`` and ``previous_reject`` stand at (19.4, 78.6) and (22.9, 77.0) um,
       and 15 of the 100 new gates and the one hold buffer the repair added stand at x 11 to
       42 um beside the feed buffer's head and the sequencer. That part (about 20 menu gates,
       two flops and a hold delay) falls to the uniform spread, which offers one cell of each
       kind in each of about 23 clusters, some 20 um apart. Within a bound of a few microns the
       stage stops, and with a looser one these gates get wires of 20 to 40 um. The bound is
       also taken from the write-data path into the sum banks, which the change does not
       reach, because it ends at the contribution registers' D pins.
     - medium
     - A second, small pool at the flag's pickup, centred on the feed buffer's head and the
       sequencer's reject logic as the base's own global placement places them, with at least
       two flops, two hold delays and 1.5 times the mapped count of that part's gates. The
       wire bound is set from the change's own paths (+308.7 ps setup and +16.3 ps hold at
       0.892 ns in release 1.1's ``change_paths.log``).
     - The netlist patch's distance from each used spare to its connections, given in the ECO
       notes, and the change's own paths on extracted wires at both grades, hold at FF
       included.
   * - S2
     - The top's reject configurations can't keep ``base_layers`` with no exceptions, nor hold
       the change count at 0. The top's reject layout is the base top's final DEF itself, which
       the command refuses as a frozen start (``top_12``). The start that release 1.1 uses
       instead, the routed layout before fill, differs from it by the filler cells alone, so
       ``base_layers`` (fill included) fails and ``cells_added`` counts every filler. In the
       partition no failing case was found: the table passes if the stage keeps the fill and
       runs no legalization, and the used spare flops are sinks of the base's tree already.
     - high
     - The top's two reject configurations keep release 1.1's table (``netlist``,
       ``placement`` and ``clock_tree`` from the routed layout before fill) with ``ports``,
       ``pins``, ``pin_order`` and ``outline`` added, and no change goal. ``base_layers`` is
       not judged at the top, and the configuration says why: the layout is the base top's own
       file, and only the partition's GDS differs, whose base layers the partition's
       configurations judge.
     - The frozen check of the two top reject configurations and ``base_layers`` of the two
       partition reject configurations.
   * - S3
     - Spares written into the RTL grow the core past the outline goal (about 14,150 against
       14,100 um\ :sup:`2`), leave a module of tied cells without toggle coverage, and make
       the used spare flops RTL registers whose next state differs from the reject RTL's.
     - high
     - The layout flow inserts the spares after global placement, ahead of the scan stitch and
       the clock tree. Spare gates are dont_touch and spare flops are free.
     - The outline goal, the starting utilization check, and the equivalence checks of both
       revisions.
   * - S4
     - The reject configurations' frozen table of release 1.1 names the three new flops under
       ``except``. In the metal-only netlist those are spare flops under spare names, and a
       name that matches nothing fails. The count of spares used is not a figure of the
       command, and ``cells_removed`` was not bounded.
     - high
     - The partition keeps ``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline`` and
       ``clock_tree`` with no exceptions, and a goal holds cells added, removed, resized and
       moved at 0. The spares used are given in the ECO notes. The top's table is in S2.
     - The frozen check of all four reject configurations.
   * - S5
     - A pool centred on the contribution registers of the release 1.1 layout misses them on
       the 1.2 base, which is placed again with about 500 more cells, and each of about 85
       gates then gets two long legs.
     - medium
     - The pool is centred on the contribution registers and the write-back logic as the
       base's own global placement places them, and the ECO notes give its distance.
     - The change's own paths on extracted wires at both grades.
   * - S6
     - The project's own equivalence proofs of the placed and final netlists (``make
       equiv-place`` in CI, ``equiv-final`` and ``equiv-final-reject``) are not in the plan.
       The base's netlists gain about 29 spare flops that the RTL lacks, and in the reject
       revision three registers carry spare names while the proof's hints come from the
       ordinary synthesis, which names them ``u_sequencer.*_reject``. A proof that ends
       without an answer fails.
     - medium
     - The proofs run on the first base with spares and on the first patched netlist, beside
       the command's checks. If the spares can't be paired, the reject proof reads a copy of
       the netlist in which the used spare flops take their RTL names from the patch's map,
       since instance names are in no mask.
     - ``equiv-place`` in CI and ``equiv-final`` and ``equiv-final-reject`` in ``make
       signoff``.
   * - S7
     - The incremental route may move neighbouring wires and clock trunks, and the
       ``clock_tree`` keep judges cells, places and sinks, not wires. The base's worst hold is
       +3.0 ps (``scan_in[0]`` into chain 0), hold inside the partition reads a few ps
       worse in flat timing (``plane_06``), and no cell can be added to mend it. The plan holds
       the other nets only if timing needs it, which is found after the route.
     - medium
     - Release 1.2 routed the changed nets on the base's routed database, and 22 nets whose
       pins did not change got new wires, a clock leaf among them. From release 1.3 every
       untouched net, clock nets included, is held as special wiring while the changed nets
       are routed, and the stage counts the nets whose wires moved though their pins did not
       and fails if there is one.
     - The moved-net count of ``reject-plane-final`` (0 in release 1.3), hold at FF in the
       partition's reject configurations at both grades, and the project's flat check on the
       reject revision.
   * - S8
     - In release 1.1 the netlist patch removed 161 base cells on the contribution registers'
       D paths: the 84 inverters, 76 ``HB1xp67`` hold delays and one ``BUFx2``. In the
       metal-only revision they stay unconnected, so hold on those 84 endpoints rests on the
       spare NOR2 and its wire. Release 1.1 met hold there at +16.3 ps without them, with cells
       placed next to their connections (``change_paths.log``). The pool holds eight delay
       cells.
     - risk
     - No change. A hold miss on more endpoints than there are delay spares within reach is
       the case in which the spare plan goes back to the base.
     - Hold at FF on each of the 84 endpoints in the change's own report on extracted wires,
       at both grades.
   * - S9
     - When a kind runs out within the bound, the stage stops, and the fix is a new spare plan
       in the base. Once the base's masks are out, that is an all-layer revision, which the ECO
       notes do not say. Other free spares can often stand in: a NOR2 with one input on the tie
       net is an inverter, a NAND2 or AND2 with both inputs on one net is an inverter or a
       buffer, and an AOI21 with one input tied is a NOR2.
     - low
     - Release 1.2 stopped and named the kind. From release 1.3 the stage takes the cell's
       own kind first and, when none is free within the bound, the nearest spare of a kind
       that a table of exact substitutes allows, with its unused inputs on the spare's tie
       net. Each table line is proved by truth table against the Liberty functions.
     - ``make eco-substitution`` (three kinds capped below the change's need: stops without
       substitutes, maps 109 spares with 14 substitutes on the release 1.3 base, and sign-off's ``equiv`` passes on
       the result), the same case routed and timed at both grades (``plane_16``) and the table's
       own test in ``tests/eco``.
   * - S10
     - Every spare flop at the top joins ``clk_core``, while the top's egress FIFO read side
       and its own chains run on ``clk_isp``. A late fix on the ISP side has no spare flop.
     - low
     - Each clock that no cluster's flop takes gets one more cluster at the free point nearest
       to the middle of its flops, and that cluster's flop takes the clock. At the top one
       cluster stands beside the egress FIFO's ``clk_isp`` flops, and the stitch puts its flop
       in the ``clk_isp`` chain.
     - The top's scan shift check through every chain and its crossings check.

Checked and found to hold:

- The outline and the starting utilization. Synthesis does not see the spares, so the
  partition's die stays at 14,038 um\ :sup:`2` against the goal of 14,100. The floorplan check
  reads the placement before the spares, and about 60 um\ :sup:`2` of spares moves the final
  57% by under half a point, well below the check's 70% ceiling.
- Scan and the clock tree. The stitch takes every SDFH by place, so the spare flops join the
  chains, and the chain file carries each chain's new length and inversion. The spare flops
  hang on ungated leaves, as the RTL's three reject flops are clocked by the free-running
  clock, so no used spare needs a new clock connection.
- The change's setup at both grades. Its worst path had 308.7 ps to spare at 0.892 ns in
  release 1.1, so RVT menu cells and longer wires leave room.
- Tie cells. ``TIELOx1`` has no capacitance limit in the kit's Liberty and the SDC sets no
  fanout limit, so a tie net of about 40 inputs meets the electrical checks. No constant 1 is
  needed, because a NAND2 or AND2 with both inputs on one net serves as an inverter or a
  buffer.
- Repair. Spare gates are dont_touch, so the base's repairs at placement, clock tree and
  global route leave them, and the metal-only stage runs no repair.

Pass-type clock gates (release 1.3)
-----------------------------------

The power plan (Specification, section Pass-type clock gates) was read by one reviewer with
no part in it, against release 1.2's power report and the pass schedule.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The plan asked 2.5 mW of each partition (5%) and counted the divider's logic as a
       saving. The divider's inputs already change only on the last frame's sums, so its
       logic is quiet in the other passes, and gating gives about 2.0 mW: the divider's
       registers and clock leaves and under 0.3 mW of the magnitude pipeline and window.
     - high
     - The goals are 4% (47.25 and 45.5 mW a partition, 217.0 and 210.0 mW at the top). Each
       lever was budgeted by group from sign-off's per-instance power of release 1.2 before
       any RTL, and the accumulator's contribution and compare groups and the SRAM holding
       registers were added.
     - The power check of every configuration, and the budget and the measured saving of
       each lever by group at both grades in the power run record.
   * - P2
     - The divider works 322 to 592 cycles after FN starts at the row engine, in the next
       tile's F1 and I passes. A window of "FN plus latency" read from the sequencer's current
       pass covers 0 to 267, so every q would be a held value. The magnitude pipeline lags
       about 310 cycles in the same way.
     - high
     - Each window is decoded at its own group's point from that point's pass stage. The
       divider's runs from the accumulator read point of FN (a stage over 256 cycles behind,
       which takes the previous pass's tag) to the q write point of FN.
     - Every locked bench run, bit-exact against the model, with bursts of 2 to 8 frames
       (``workload`` at 8, ``mixed_bursts`` and ``stall_sweep`` at 2 and more), and the
       window assertions.
   * - P3
     - A window register loaded on every clock runs a slot ahead while ``advance`` is low.
       With ``merged_ready`` low on the divider's last slot the gate closes before the last
       bin's edge, and the q write stores bin 254's value as bin 255.
     - high
     - The windows are decodes of the pass stages and the pass register, which load only on
       ``advance``. Assertions in the partition and the accumulator hold that every advance
       inside a window clocks its group, with each window stated from the points that feed
       the group and take its output.
     - The assertions in every bench run, the count of stalls met on each gate's first and
       last slot in the locked runs, and the gate-window bench where a slot is never met.
   * - P4
     - A swap rule that judges slack before the swap passes every path at +20.3 ps, so two or
       three swaps on the twiddle multiplier path make it fail, and the metal-only revision
       cannot resize afterwards.
     - medium
     - A swap stands only if its path keeps 15 ps at SS at 0.892 ns after it, in sign-off's
       timer, with hold, slew and capacitance checked again. No swap was made in this release:
       the standard cells' leakage at TT is under 0.04 mW a partition (the SRAM views hold
       0.77 mW of the 0.81 mW), so the gates alone carry the goals.
     - Setup at both grades of both revisions, and the leakage figure before and after in the
       power run record.

Top clock tree (release 1.4)
----------------------------

Rows T1 to T5 are the findings on the tree plan (Burst merge engine: architecture plan, section
Top clock tree and hold recovery), rows L1 to L5 those on release 1.3, as the Design review of
the architecture plan gives them in its sections Review of the release 1.4 plan and Review of
release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A matched trunk with regional clusters leaves the line buffers' gates no tap near 50 ps
       before the registers' mean at FF.
     - high
     - The line buffers get a branch of the trunk of their own, and delay cells ahead of each
       gate bring it to 50 ps before the mean at FF, on the placement and again on the routes.
     - ``TRUNK`` lines of the clock tree and global route logs; run ``top_20``: -41.8 to
       -43.2 ps at FF on sign-off's extraction of the routed top.
   * - T2
     - A trunk matched at SS leaves the partitions' registers 20 to 30 ps early at FF.
     - high
     - The match judges the worst offset over both corners, on global-route estimates from
       the extraction rules with an allowance for the detailed routes (run ``top_20``); on the
       layer values it had left the partitions +14.7 to +33.3 ps late at SS (run ``top_19``).
     - The flat check's partition means (``make check-flat``): +6.0 to +7.9 ps at SS and -6.3
       to -4.7 ps at FF in run ``top_20``.
   * - T3
     - Unused spare flops sit in scan chains and need a balanced clock.
     - high
     - Spare flops stay sinks of the register tree that the tree builder balances.
     - Spare flops' mean within 4.1 ps of the registers' at SS on the routes (``TREE spare_flops``
       lines), and scan shift hold in every sign-off run.
   * - T4
     - Relative stability bounds could not show instability.
     - medium
     - Absolute bounds on two more builds, one with release 1.2's spare grid and one at
       another density.
     - Run ``top_20``, section Stability, all three builds routed and timed by sign-off's
       clock check: means 417.8 to 421.9 ps, skew 19.1, 26.1 and 29.0 ps, hold buffers 262 to
       309.
   * - T5
     - The hold-buffer count of release 1.2 was counted at another stage.
     - medium
     - Hold buffers are counted at the clock tree and global route stages together.
     - The stage logs (``RSZ-0032`` lines) and ``TREE hold_buffers``: 309 in run ``top_20``
       (release 1.2: 598).
   * - L1
     - The top's tree changed without a cause.
     - high
     - The tree builder's own choice of cell library was the cause (run ``top_17``); the
       register trees are now built from named SLVT cells under a designed trunk.
     - Runs ``top_17`` and ``top_19``.
   * - L2
     - The outline and every pin moved in a power release.
     - high
     - Both levels take their outline from settings, and a check compares each hand-off LEF
       with a reference drawn from release 1.3.
     - ``make check-outline`` in ``make signoff``; it fails on release 1.2's LEFs (run
       ``top_18``).
   * - L3
     - Lane 3 and the overlap control stand far from a spare cluster.
     - medium
     - Open: the line buffers keep spares out of the box around all four, the channel between
       their columns included. Without that box, clusters stood in the channel (lane 3 mean
       17.3 um), but the placement gave a register tree whose partition match missed 10 ps at
       SS in sign-off's extraction (+13.3 to +16.2 ps), so the box stays.
     - Distances by region in the spare stage log (lane 3 mean 62.0 um, overlap control 40.2
       um in run ``release_06``); the trial in run ``top_20``, section Spare cluster.
   * - L4
     - The substitution case stopped before routing.
     - medium
     - The case is routed by the reject revision's metal-only stages and timed in sign-off's
       timer at both grades.
     - ``make eco-substitution`` (run ``plane_16``): change paths +171.6 / +120.6 ps setup.
   * - L5
     - The gate-window bench ran outside CI.
     - low
     - ``make ci`` runs it (``ci-gates``).
     - CI, 432 s in all with the bench.

Release commit (release 1.4)
----------------------------

Row D1 is the finding of a plain ``make -j 2 signoff`` on a clean checkout of the commit that
the README first declared for release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The declared commit (03b8e9f) carried the previous release run's ``runs/signoff.csv``,
       since the record run's was committed a commit later, so a plain ``make signoff`` of it
       failed the record check on both top configurations and stopped before the reject
       revisions, the own checks and the hand-offs.
     - high
     - Release 1.4 is declared at commit c5d0216, which carries run ``release_06``'s record and
       builds the same layouts. The README (Building and testing) and the integration notes
       (Release commit) say that a release is declared at the commit that carries its record
       run's ``runs/signoff.csv`` and is confirmed by a plain ``make signoff`` of it.
     - Run ``release_07``: plain ``make -j 2 signoff`` of a clean checkout of c5d0216, SIGNOFF
       PASS on all eight configurations with the record check, own checks and hand-offs
       passing on both revisions.
