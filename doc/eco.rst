Alignment reject ECO
====================

The alignment reject revision is built as an ECO on the routed, signed-off base partition.
Its RTL is the base's with ``eco/reject_rtl.patch`` applied to a copy (``make reject-src``),
so that ``rtl/`` keeps building the base. The change gates the 84 contribution registers of
the accumulator with a reject flag and adds the three flops that carry the flag from the
feed buffer's head to the accumulator, all in the partition. The top's logic does not change:
its reject revision is the base top's routed layout with the reject partition's views and
GDS in place of the base's.

Netlist and clock tree are frozen. The change may add or resize at most 200 cells and move at
most 1% of the base's placed cells, the new flops join existing clock leaves and scan chains,
and the partition's pins stay as they are.


From release 1.2 the revision is a metal-only change on the base's spare cells
(Floorplan, section Spare cells): the same cells in the same places, fill included, with only
wires and vias changed. The all-layer flow of release 1.1, which adds and removes cells, stays
below as a script but builds no released revision.


Metal-only change
-----------------

Netlist
~~~~~~~

- The patched RTL is synthesized a second time with every logic cell off the spare menu barred.
  The netlist patch takes the changed cones from that netlist, so every new gate is a menu
  cell. The sign-off command's equivalence check still compares with the revision's ordinary
  synthesis.
- Each new gate and flop takes the nearest free spare of its cell, from the mean place of what
  it connects to, within a wire bound. The bound is set from the write-data path into the sum
  banks, the tightest path that the change reaches. A gate with no spare of its cell within the
  bound stops the stage.
- The used spares keep their names. Their inputs leave the tie net for the patch's nets, and
  their outputs take the new nets. The base cells that the patch would remove stay in place,
  with their inputs on the nearest tie net and their outputs open.
- No cell is added, removed, moved or resized. Repair may swap nothing either, so any buffer
  that the change needs for fanout or hold is a spare as well.
- The used spare flops keep their spare names, and the sign-off command's equivalence checks
  pair them with the RTL's registers as renamed registers. Both checks run on the first patched
  netlist, before any routing.

Routing
~~~~~~~

The wires of every net whose pins changed are removed and those nets are routed again,
globally and in detail, on the base's routed database. Fill and every other cell stay. The
router may move neighbouring wires and clock trunks. If the frozen check or timing needs it,
the other nets are held as special wires in a scratch session from the DEF, the changed nets
are routed there, and their wiring is spliced into the patched DEF.

Sign-off
~~~~~~~~

The four reject configurations keep ``base_layers``, ``ports``, ``pins``, ``pin_order``,
``outline`` and ``clock_tree`` from the base's final DEF with no exceptions, and a goal holds
``cells_added + cells_removed + cells_resized + cells_moved`` at 0 beside the goals of the
specification's ECO limits (at most 200 cells added or resized, at most 1% moved). The count of
spares used is the netlist patch's figure. The change's own paths are reported on the
extracted wires at both grades.


All-layer change (release 1.1)
------------------------------

Netlist patch
~~~~~~~~~~~~~

We synthesize the patched RTL with the base's synthesis script and settings
(``make synth-reject``) and compare the new netlist with the netlist written from the routed
base (``final.v``) in ``flow/eco/netlist_patch.py``. Register names match between the two,
and gate and net names do not.

- Every net of both netlists is simulated over 2,048 random states of the leaves: register
  and SRAM outputs and input ports, each drawn from its name, half with unbiased bits and a
  quarter each mostly 1 and mostly 0. Buffers, inverter pairs, swapped pins, sizes and cloned
  gates therefore give the same signature as the synthesized logic.
- An endpoint (a register, clock gate or SRAM input other than clock and scan pins, or an
  output port) has changed where its signature differs. With equal signatures it is proved
  unchanged over every state of its leaves where it has at most 18 of them. The 1,960 larger
  ones are taken as unchanged on their signature alone, and the sign-off command's
  equivalence check then proves the patched netlist register by register.
- For each changed endpoint the new cone is built from its output back. A net is taken from
  the base where a base net with the same signature is proved equal to it, is tied where it
  is proved constant, and is otherwise made by a copy of its driver. Signatures alone are not
  enough here: a condition that holds in a few states only (a pass's first slot) matched a
  base net by signature, and three new registers differed from synthesis (``plane_09``).
- Base cells whose outputs reach nothing once the endpoints are rewired are removed.
- A new plain flop becomes the scan flop of its drive and threshold voltage, as the base's
  were swapped after the floorplan.

For ``eco/reject_rtl.patch`` on the 1.12 GHz base (``release_02``) the patch rewires 84
endpoints, adds 100 gates and 3 flops, reuses 100 base nets and removes 161 base cells. The
repair adds one more cell, so sign-off counts 104 cells added. On release 1.0's base it added
97 gates and removed 84 inverters (``plane_09``).


Layout stages
~~~~~~~~~~~~~

Each stage saves a database, so that any stage can run again from the one before.

.. list-table::
   :header-rows: 1

   * - Database
     - Script
     - Step
   * - ``1_patch.odb``
     - ``flow/eco/patch.tcl``
     - Fillers removed, new cells and nets, endpoints rewired, dead cells removed, new flops on
       the clock tree and in the scan chains, first places
   * - ``2_place.odb``
     - ``flow/eco/place.tcl``
     - Legalization with every base cell locked, timing repair on the change only
   * - ``3_grt.odb``
     - ``flow/eco/global_route.tcl``
     - Incremental global route of the nets whose pins changed, after their wires are removed
   * - ``4_route.odb``
     - ``flow/plane/route.tcl``
     - Detailed route, as the base's
   * - ``final.odb``
     - ``flow/plane/final.tcl``
     - Fill, DEF, netlist, extraction, as the base's

The views (Liberty at SS, TT and FF, each in a session with one corner, and the LEF) come
from the base's ``flow/plane/abstract.tcl``, and the GDS from the same KLayout step. The LEF
equals the base's. ``flow/eco/report.tcl`` reports the change's own paths on the extracted
wires.

Places
^^^^^^

A new cell first goes to the mean place of what it connects to: the drivers of its inputs and
the loads of its outputs, with the other new cells among them moving over a few rounds. It
then goes into the reserved soft-blocked area beside the accumulator's write-back logic,
found by query in the base database, unless its wires to those places are over 10 um
shorter at its connections (``ECO_DETOUR`` in ``flow/eco.mk``). The legalizer then moves only
the new cells, because every base cell is set LOCKED for it and PLACED again after it.

The contribution registers and the magnitude registers that feed them stand west of the
accumulator channel, about 10 to 20 um from the reserved area, so in release 1.0 99 of the 100
new cells of this change sat next to their connections. On the 1.12 GHz base none of the 103
new cells went into the reserved area, which was not traced further.

Clock tree and scan
^^^^^^^^^^^^^^^^^^^

A new flop takes the clock net and scan enable net of the nearest base flop that the same
clock gate or port clocks, so it becomes one more sink of an existing leaf. It joins the
scan chain between the two neighbouring flops where it adds the least wire, and the stage
writes the revision's chain file in the base's format. Each SDFH flop drives only QN, so every
flop added to a chain flips the inversion at its output. The file states each chain's
inversion, and ``make check-reject`` shifts through every chain of the revision.

For this change the three flops are on ``clk_core`` leaves in the sequencer and all join
chain 1, which grows from 1,340 to 1,343 flops and now inverts at its output.

Repair
^^^^^^

Timing is repaired on the change alone: every base cell and net is marked dont_touch, so the
repair can size only new cells and buffer only new nets, and whatever it adds counts in the
200. For this change it added two buffers on the reject flag's fanout of 84.


Sign-off
~~~~~~~~

``signoff/merge_plane_reject.toml`` and ``signoff/merge_engine_reject.toml`` include the
base's locked limits and repeat the base configurations' other entries. Their 1.12 GHz
counterparts, ``signoff/merge_plane_fast_reject.toml`` and
``signoff/merge_engine_fast_reject.toml``, differ from them in the grade's limits, period and
port budgets only, and judge the same layouts.

- The partition's ``[frozen]`` table starts from the base's final DEF and keeps ports, pins,
  pin order, outline and the clock tree, with the three new flops as its exceptions. Two
  goals bound the change: ``cells_changed``, a formula goal for ``cells_added +
  cells_resized``, at most 200, and ``cells_moved`` at most 320, which is 1% of the base's
  32,007 placed cells. The sign-off command measures both, so the project's targets check
  does not repeat them.
- The top's layout is the base top's final DEF itself, and only its GDS is merged again with
  the reject partition's. Its partition macro names the reject partition's views, GDS and
  sign-off report. The command refuses a frozen start that is the final layout itself, which
  it finds by the files' content, so the top's ``[frozen]`` table starts from the base top's
  routed layout before fill (written from its detailed-route database) and keeps netlist,
  placement and clock tree.

``make signoff`` signs off the base and then the revision, and runs the project's own checks
on each (``make check-reject`` passes ``REVISION=reject`` to the same checks). CI runs the
revision's benches, coverage and mutants besides the base's. The figures of each run are in
``runs/``.
