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
most 1% of the base's placed cells, and the partition's pins stay as they are.

From release 1.2 the revision is a metal-only change on the base's spare cells (Floorplan,
section Spare cells): the same cells in the same places, fill included, with only wires and
vias changed, so that the reject revision can follow a taped-out base as a respin of the metal
masks. The all-layer flow of release 1.1, which adds and removes cells, is described at the
end. Its scripts (``flow/eco/patch.tcl``, ``flow/eco/place.tcl``) stay in the repository,
but nothing builds them now, because they need release 1.1's reserved area. Release 1.1's
layouts, that revision included, are built from its commit, 3bf9512.


Metal-only change
-----------------

Netlist
~~~~~~~

- The patched RTL is synthesized a second time with every logic cell off the spare menu barred
  (``make synth-reject-menu``). The netlist patch takes the changed cones from that netlist,
  as in release 1.1, so every new gate is a menu cell. The sign-off command's equivalence
  check still compares with the revision's ordinary synthesis.
- ``flow/eco/spare_patch.tcl`` gives each new cell the nearest free spare of its cell,
  measured from the mean place of what the cell connects to. A spare is free while its inputs
  are on a tie net and, for a gate, its output is open. The cells furthest from the middle of
  the change choose first. No spare may stand more than 40 um from its cell's ideal place
  (``ECO_SPARE_BOUND``), a bound set from the change's own paths, which had 308.7 ps of setup
  at 0.892 ns in release 1.1. Where its own kind has none within the bound, an equivalent
  spare of another kind stands in (Substitutes, below). A cell that neither finds stops the
  stage, and once the base's masks are out such a stop means an all-layer revision.
- A used gate's inputs leave the tie net for the patch's nets, and its output takes the new
  net. A used spare flop keeps its clock, scan enable and place in the chain, since the
  reject flags are clocked by the free-running clock. Its QN net already feeds the next flop
  of its chain, so the new logic joins that net and the chains do not change.
- Where a rewired register input was fed by a base delay cell or buffer that drove it alone,
  that buffer's input takes the new cone instead, so the hold delay that the base's repair
  put there stays in the path.
- The base cells that the patch would remove stay in place, with their inputs on the nearest
  tie net and their outputs open. Nets left with no pin are deleted.
- No cell is added, removed, moved or resized, and the stage fails if the cell count changes.
  Nothing is repaired after it, so any buffer that the change needs for fanout or hold must
  come from the spares as well.

The used spares keep their names, the flops too. The stage writes the map from each new cell
to its spare (``spares_used.txt``). The sign-off command's equivalence checks pair the renamed
registers without help. The project's own proof with the equivalence checker did not (it ended
without an answer, exit 2), so it reads a copy of the routed netlist in which the three used
spare flops carry their registers' names (``flow/eco/name_spares.py``), and then proves the
revision equal to its RTL.

Substitutes
~~~~~~~~~~~

``flow/eco/substitutes.txt`` lists, for each kind of the menu, the spares of other kinds that
compute the same function once their other inputs are joined or tied, for example:

- an inverter from a ``NOR2x1`` with B tied low, or from a ``NAND2x1`` with both inputs joined
- a buffer from an ``AND2x2`` with both inputs joined, or from an ``OR2x2`` with B tied low
- an ``AND2x2`` from an ``AO22x1`` with B1 and B2 tied low
- a ``NOR2x1`` from an ``AOI21x1`` with A1 and A2 joined
- an ``AO21x1`` from an ``AO22x1`` with B1 and B2 joined

The stage tries the cell's own kind first and takes a substitute only when that kind has no
free spare within the bound, choosing the nearest substitute within the bound. Each one is
logged as an ``ECO substitute`` line with the spare's pins. An input tied low stays on its
cluster's TIELO net, so that net is not routed again. The spares have no TIEHI cell, so the
lines that tie an input high are passed by. They would take the nearest TIEHI if the spare
plan added one.

``tests/eco/test_substitutes.py`` (in CI) proves every line by its truth table from the slow
RVT Liberty, and names each of the eight wrong lines of
``tests/cases/eco_spares/wrong_substitutes.txt``. The sign-off command's equivalence check
proves the patched netlist as a whole.

``make eco-substitution`` runs the spare stage twice on the base with the spares of three kinds
capped below what the reject change needs (``ECO_SPARE_CAPS`` from
``tests/cases/eco_spares/caps.txt``: 4 ``AND2x2``, 0 ``INVx1`` and 84 ``NOR2x1``, against 9, 4
and 86). The first run has no substitutes and must stop. The second must map the change, and
its patched DEF must pass the sign-off command's ``equiv`` check. Its database is then routed
and timed as the revision is (Route and timing of the case, below). On release 1.2's base:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - Own kinds only
     - stops: ``no free spare AND2x2_ASAP7_75t_R is left for reject_24``
   * - With substitutes
     - 109 spares, of which 13 substitutes: 5 ``AND2x2`` on 3 ``AO22x1`` and 2 ``OA21x2``,
       4 ``INVx1`` on 2 ``NOR2x1`` and 2 ``AOI21x1``, 4 ``NOR2x1`` on 2 ``AOI21x1`` and 2
       ``AOI22x1``; 9.3 um from their ideal places on average and 38.1 um at most (8.8 and
       21.1 um without caps)
   * - ``equiv`` on the patched DEF
     - PASS, 6 of 6 items

On release 1.3's base (the same make target on the build of the release 1.3 commit, where the
change needs 11 ``AND2x2``, 4 ``INVx1`` and 85 ``NOR2x1``), the first run stopped with ``no free
spare AND2x2_ASAP7_75t_R is left for reject_21``. The second mapped 109 spares, of which 14
substitutes (7 ``AND2x2`` on 4 ``AO22x1``, 2 ``OA21x2`` and 1 ``AO21x1``, 4 ``INVx1`` on 2
``NOR2x1``, 1 ``NAND2x1`` and 1 ``INVx3``, 3 ``NOR2x1`` on 1 ``AOI21x1`` and 2 ``AOI22x1``), 9.4 um from
their ideal places on average and 26.7 um at most, and ``equiv`` passed, 6 of 6 items.

The same check failed when the table held a wrong line (an ``AND2x2`` on an ``AO22x1`` with A2
tied low), with the next states of the 84 contribution registers differing from synthesis.
Without caps the stage maps the change exactly as before and writes the same DEF.

Route and timing of the case
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The capped run's database goes through the revision's own stages in the case's folder
(``build/eco_spares/substitutes``): the held route, the base's final stage, the moved-net
check and the layer comparison with the base's GDS. The make rules of these stages take the
layout folder as an argument, so the revision and the case run the same scripts with the same
settings.

Two copies of the partition's reject configurations then read the case's routed DEF and GDS.
The copy at 0.943 ns runs ``frozen``, ``equiv``, ``routing``, ``drc`` and ``slack``, and the
copy at 0.892 ns runs ``slack`` alone, since the layout is the same. Every item must print
its own PASS line.

``flow/eco/change_slack.py`` reads the change's paths from the slack tables that sign-off's
timer leaves for each mode and corner (``timing/MODE/CORNER/sta.tsv`` in each run's folder).
The table holds the worst path into every timing endpoint. The script takes the 84 rewired
register inputs and the D pins of the three spare flops from the netlist patch, and reports
the worst setup at SS and hold at FF into them, and on the paths that start at the spare
flops, in ``func`` and ``shift`` at both grades. For each substitute it follows the spare's
output through logic in the routed netlist to the register pins that it reaches. The slack
at those pins bounds every path through the substitute. The rule fails if the change keeps
less than 15 ps of setup or any negative hold, and also if an endpoint has no row, a row
cannot be read or a table is missing. ``tests/eco/test_change_slack.py`` shows each of these
failures on a small case.

On the release 1.3 base (run ``plane_16``), with the revision without caps on the same base
beside it, figures in ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision, no caps
     - Substitution case
   * - Spares used, substitutes among them
     - 109, 0
     - 109, 14
   * - Nets touched, with wires before
     - 242, 133
     - 240, 131
   * - Nets held for the route, clock nets among them
     - 35,159, 444
     - 35,161, 444
   * - Detailed route wire, router violations at the end
     - 3,927 um, 0
     - 4,035 um, 0
   * - Nets with the same pins and other wires
     - 0
     - 0
   * - Nets rerouted (sign-off's figure)
     - not run
     - 321
   * - Setup into the change at SS, 0.943 / 0.892 ns
     - +167.5 / +116.5
     - +171.6 / +120.6
   * - Hold into the change at FF, from the spare flops
     - +19.6, +29.5
     - +20.1, +31.6
   * - Worst register reached by a substitute, setup at 0.943 / 0.892 ns, hold
     - no substitute
     - +202.5 / +151.5, +63.8
   * - Partition setup at 0.943 / 0.892 ns, hold at FF
     - +66.6 / +23.6, +13.1
     - +66.6 / +23.5, +12.5
   * - Layers that differ from the base
     - V1 to V4, M2 to M5
     - V1 to V4, M2 to M5

The figures are ``func`` at SS for setup and at FF for hold. In the case, ``shift`` gives the
same hold. The worst path into the change is the reject flag's fanout from ``spare_5_9``
(``acc_reject``) to ``contrib_im[22]`` in both columns, and no substitute is on it. Eleven of
the substitutes stand in the sequencer's flag pipeline. The worst register that they reach is
``spare_5_9``, through the ``OA21x2`` and ``INVx3`` substitutes, with +151.5 ps at 0.892 ns.
The three ``NOR2x1`` substitutes, 26 to 27 um from their ideal places, drive contribution
registers that keep +311.8 ps or more. The change keeps far more than 15 ps at each grade.

``frozen`` (all six keeps at 0 changes, cells added, removed, resized and moved 0), ``equiv``,
``routing`` and ``slack`` passed. ``drc`` passed with 0 violations outside the rules that
stock blocks break, but the command samples 36 of the die's 150 windows, so the rest of the
die was not checked. The case's partition hold reads 0.7 ps lower than the revision's on the
same untouched path (``tail_b_weight[9]`` to a scan input of ``rd_hold[15]``), whose wires
are held, and was not traced further. ``lvs``, ``antenna``, ``power``, ``ir``, the other
timing checks, ``goals`` and the top were not run on the case.

Routing
~~~~~~~

The wires of every net whose pins changed are removed and those nets are routed again,
globally and in detail, on the base's routed database (``flow/eco/held_route.tcl``). Every
other routed net is held. For the route it becomes special, with a copy of its shapes as
special wires, and its own wire is detached, so that the router keeps those shapes where they
are. Afterwards the copies are deleted and each held net takes its own wire back. Without
this the router moves the wires of neighbours and clock nets, and neither a FIXED wire nor
dont_touch stops it. Fill and every other cell stay, and the base's final stage writes the
DEF, the netlist and the extraction.

``flow/eco/moved_nets.py`` compares the NETS sections of the revision's final DEF and the
base's, and fails if any net whose pins did not change has other wires, so ``make
reject-plane-final`` stops on a moved wire. It fails on release 1.2's revision and on a small
case with a moved clock net (``tests/eco/test_moved_nets.py``).

The route of ``plane_14`` against the held route, both on release 1.2's base. The held route's
figures come from ``make reject-plane-final`` in a build seeded with that base, and from the
sign-off command with ``--only equiv,frozen,slack,routing,goals`` at 0.943 ns and ``--only
frozen,slack`` at 0.892 ns on its final DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``plane_14``
     - Held route
   * - Nets routed again (with wires before)
     - 239 (130)
     - 239 (130)
   * - Global route wire
     - 4,240 um
     - 4,171 um
   * - Router violations at the end
     - 0
     - 0
   * - Nets with the same pins and other wires
     - 22, one a clock leaf (``clknet_leaf_16__05649_``)
     - 0
   * - Nets rerouted (sign-off's figure)
     - 342
     - 320
   * - Setup into the change at 0.943 / 0.892 ns
     - +224.7 / +173.7 ps
     - +212.5 / +161.5 ps
   * - Hold at FF into the change, from the flag flops
     - +32.8, +24.0 ps
     - +33.1, +23.9 ps
   * - Partition setup at 0.943 / 0.892 ns, hold at FF (sign-off)
     - +56.3 / +20.3 ps, +12.2 ps
     - +55.2 / +20.3 ps, +12.2 ps
   * - Layers that differ from the base
     - V1, M2 to M5
     - V1, M2 to M5

The changed nets now go around the held wires, which costs their paths about 12 ps of setup
and leaves the partition's worst paths as they were. ``equiv``, ``frozen`` (all six keeps at 0
changes), ``slack`` and ``routing`` passed. The ECO goals passed, and the die area and power
goals had no figure in a run without those checks. The decks, the top's configurations and the
rest of the sign-off run were not run on the held route.

Figures
~~~~~~~

For ``eco/reject_rtl.patch`` on the 1.2 base (run ``plane_14``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Endpoints rewired, new registers
     - 84, 3
   * - Spares used
     - 109: 86 ``NOR2x1``, 9 ``AND2x2``, 4 ``INVx1``, 1 ``INVx3``, 3 ``AO22x1``, 1 ``OR2x2``,
       1 ``NAND2x1``, 1 ``BUFx4``, 3 ``SDFHx1``
   * - Spare to its cell's ideal place
     - 8.8 um on average, 21.1 um at most
   * - Base delay cells kept in the new paths
     - 80
   * - Base cells tied off in place
     - 84 (the inverters that fed the contribution registers)
   * - Nets touched by the patch, routed again
     - 239, of which 234 have wires (4,240 um)
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - Nets rerouted (sign-off's figure)
     - 342

The used spare flops are ``spare_seq_29`` (``current_reject``) and ``spare_seq_30``
(``previous_reject``) in the sequencer pool and ``spare_pool_181`` (``acc_reject``) in the
accumulator pool.

Sign-off
~~~~~~~~

- The partition's two reject configurations keep ``base_layers``, ``ports``, ``pins``,
  ``pin_order``, ``outline`` and ``clock_tree`` from the base's final DEF with no exceptions.
  A goal holds ``cells_added + cells_removed + cells_resized + cells_moved`` at 0, beside the
  goals of the specification's ECO limits (at most 200 cells added or resized, at most 1% of
  the base's placed cells moved).
- The top's reject layout is the base top's final DEF itself, which the command refuses as a
  frozen start, so the top's two reject configurations start from the base top's routed
  layout before fill, as in release 1.1. They keep ``netlist``, ``placement``,
  ``clock_tree``, ``ports``, ``pins``, ``pin_order`` and ``outline``. The command does not
  accept ``base_layers`` there: tried on that start, it failed on 341,185 fillers that the
  start lacks. The partition's configurations judge the base layers of the only layout that
  differs.
- The sign-off command's ``equiv`` and ``rtl`` checks passed on the first patched netlist,
  before any routing (a copy of the partition's reject configuration pointed at the patch
  stage's DEF, ``plane_14``).
- ``flow/eco/report.tcl`` reports the change's own paths on the extracted wires at both
  grades.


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


Sign-off in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

The partition's ``[frozen]`` table kept ports, pins, pin order, outline and the clock tree,
with the three new flops as its exceptions, and two goals bounded the change: cells added or
resized at most 200, and cells moved at most 320 (1% of that base's 32,007 placed cells). The
top's table kept netlist, placement and clock tree.


Configurations and runs
-----------------------

``signoff/merge_plane_reject.toml`` and ``signoff/merge_engine_reject.toml`` include the
base's locked limits and repeat the base configurations' other entries. Their 1.12 GHz
counterparts, ``signoff/merge_plane_fast_reject.toml`` and
``signoff/merge_engine_fast_reject.toml``, differ from them in the grade's limits, period and
port budgets only, and judge the same layouts. The top's reject layout is the base top's final
DEF, with the reject partition's GDS merged in, and its partition macro names the reject
partition's views, GDS and sign-off report.

``make signoff`` signs off the base and then the revision, and runs the project's own checks
on each (``make check-reject`` passes ``REVISION=reject`` to the same checks). CI runs the
revision's benches, coverage and mutants besides the base's. The figures of each run are in
``runs/``.
