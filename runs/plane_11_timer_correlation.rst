Timer correlation of the partition
==================================

Release 1.0's partition reads +35.4 ps of setup slack at SS in sign-off, while the layout tool
reads less on the same final database. Two figures of the layout tool's are quoted in the
integration notes. The hand-off check of the project's SDC gives +9.1 ps. The final stage's own
report (``final.log``) gives +22.5 ps, because it leaves ``scan_en`` free. At 0.892 ns the
repairs must aim at a figure that matches sign-off's, so we split the gap into its parts on
release 1.0's final database, at 0.943 ns, in the functional mode.

Inputs were release 1.0's partition layout (``final.odb``, ``final.def``, ``final.spef`` and
``8_grt.odb``) and sign-off's own run folder of it (``parasitics/SS.spef``, ``FF.spef`` and the
timing scripts of ``timing/func/SS``). Sign-off times in one OpenROAD session for each corner,
on an odb read from the flow's DEF, with its own extraction, with the libraries in another order
and a copy of the SEQ libraries that drops the ``when`` of the clock gates' falling arc, and
with the SPEF read both before and after the SDC.

Every figure below comes from ``flow/checks/timer_correlation.tcl``, run once for each
combination of timer, libraries, layout, parasitics and ``scan_en`` setting. It prints the
worst setup and hold slack and writes the worst path, three named paths and, on request, the
slack of each endpoint. The settings are given by environment variables:

.. list-table::
   :header-rows: 1

   * - Variable
     - Meaning
   * - ``SLOW_LIB_FILES``, ``FAST_LIB_FILES``
     - Liberty of the slow corner, and of the fast corner for the flow's two-corner session
   * - ``INPUT_DB`` or ``LEF_FILES`` with ``INPUT_DEF``
     - the layout
   * - ``PLATFORM_RC``
     - 1 loads the platform's layer values as the flow's stages do
   * - ``PARASITICS``, ``SPEF_ORDER``
     - a SPEF (read ``before``, ``after`` or ``both`` sides of the SDC), or ``placement`` or
       ``global_routing`` for the layout tool's own estimate
   * - ``ROUTING_LAYERS``, ``CLOCK_LAYERS``, ``LAYER_ADJUSTMENTS``
     - the flow's routing settings, for ``global_routing``
   * - ``SCAN_ENABLE``
     - ``case`` keeps the SDC's case analysis, ``free`` unsets it as the repair stages do
   * - ``SDC``, ``CLK_CORE_PERIOD``, ``PATH_FILE``, ``OUTPUT_PREFIX``
     - constraints (``CLK_CORE_PERIOD=943``), a file of launching and capturing registers,
       where the reports go
   * - ``ENDPOINT_COUNT``, ``STAGE_HOOK``
     - endpoints listed for setup and hold, and a script sourced after the constraints

For example, sign-off's setup of the SS corner is::

  CLK_CORE_PERIOD=943 SDC=constraints/merge_plane.sdc PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
    SLOW_LIB_FILES="<sign-off's 17 SS files>" INPUT_DB=<sign-off>/layout/final.odb \
    PLATFORM_RC=0 PARASITICS=<sign-off>/parasitics/SS.spef SPEF_ORDER=both SCAN_ENABLE=case \
    PATH_FILE=paths.txt OUTPUT_PREFIX=out/signoff openroad -exit flow/checks/timer_correlation.tcl

and the layout tool ran the same script through ``LAYOUT_TOOL``. It reproduces sign-off's
+35.41 ps and hold of +27.40 ps at SS and +8.58 ps at FF exactly, and the layout tool's +9.15 ps
(hand-off check), +22.48 ps (final stage) and +17.94 ps (global route stage, whose log says
+18.0 ps). Every timer used 4 threads.

Parts of the gap
----------------

Worst setup slack at SS, one factor changed in each row, from the hand-off check's setup to
sign-off's:

.. list-table::
   :header-rows: 1

   * - Setup
     - Timer
     - Parasitics
     - ``scan_en``
     - Worst setup slack
     - Change
   * - hand-off check (two corners, flow's libraries)
     - layout tool
     - ``final.spef``
     - case 0
     - +9.15 ps
     -
   * - (a) ``scan_en`` free, the final stage's own report
     - layout tool
     - ``final.spef``
     - free
     - +22.48 ps
     - +13.33 ps
   * - (b) sign-off's extraction
     - layout tool
     - ``SS.spef``
     - free
     - +30.48 ps
     - +8.00 ps
   * - (c) sign-off's timer
     - OpenROAD
     - ``SS.spef``
     - free
     - +35.41 ps
     - +4.93 ps
   * - (d) sign-off's library order and SEQ copy, one corner, no platform RC, SPEF around the SDC
     - OpenROAD
     - ``SS.spef``
     - case 0
     - +35.41 ps
     - 0.00 ps

The parts interact, so the same factor measured from another start gives:

- ``scan_en`` under case analysis costs 14.56 ps in the layout tool on sign-off's SPEF
  (+15.92 against +30.48 ps) and nothing in sign-off's timer (+27.46 ps both ways on
  ``final.spef``).
- The extraction costs 7.95 ps in sign-off's timer (+27.46 on ``final.spef`` against +35.41 ps).
- The timer alone, on sign-off's inputs with ``scan_en`` under case analysis, costs 19.49 ps
  (+15.92 against +35.41 ps), which is the 19.5 ps of ``top_09``.
- Library order, the SEQ copy, one or two corners, the platform's layer values and the order of
  SPEF and SDC change no slack by 0.01 ps once every net has a SPEF.

Cause
-----

**Case analysis in the layout tool.** With ``scan_en`` held at 0, the layout tool times some
multi-input AND-OR cells slower than any of their Liberty arcs. On the hand-off check's worst
path, AO33x2 (A1 to Y, fall) takes 52.6 ps, against 42.2 ps with ``scan_en`` free and 42.1 ps in
sign-off's timer. The library's six state-dependent arcs and its default arc give 30.6 to
40.2 ps at that slew (21.5 ps) and load (2.4 fF), 42.2 ps with the 5% derate. AO222x2 behaves
alike (70.0 against 60.5 ps). A case analysis on a scan input alone does not do it. This is the
cell difference that ``top_09`` put down to the timers: the flat check's SDC holds ``scan_en``
too.

**Extraction.** The flow's SPEF is the layout tool's own extraction. Sign-off extracts with
OpenROAD's extractor and the kit's rules, after setting cut resistances of 17.2, 11.8, 8.2 and
6.3 ohm. Over the 34,172 nets both files hold, the flow's SPEF carries 26.10 pF against
23.83 pF (9.5% more) and 2% less resistance. The extra capacitance costs 5 to 8 ps on the worst
paths.

**Timer, with ``scan_en`` free.** On identical inputs the two timers agree within 0.2 ps on
sign-off's worst path and on the hand-off check's, and differ on OR-AND cells with three-input
terms. OA332x1 (A1 to Y, fall) takes 74.3 ps in the layout tool and 68.2 ps in sign-off's timer
(the library's worst arc gives 65.0 ps, 68.3 ps derated), which sets the layout tool's worst
path (``u_row.b_sin[8]`` to ``u_row.product_im_high[23]``, +30.48 against +37.05 ps). OA331x1
costs 5.9 ps alike on the worst path out of a sum bank.

**What matches.** The clock trees, common-path credit, setup times, wire delays with their 5%
net derate, the 10% SRAM derate (239.8 ps from clock to ``rd_out`` in both timers) and the
driving cell's slew at ``clk_core`` (15.8 ps) agree within 0.1 ps. The shift paths are not near
the functional period: the worst endpoint on a scan input has +237.7 ps with ``scan_en`` free,
and ``scan_en`` itself has no input delay, so it starts no timed path.

One path in both timers
-----------------------

The hand-off check's worst path, ``u_row.b_cos[4]`` to ``u_row.product_im_low[28]``, on
sign-off's SPEF and libraries, delays in ps with derates:

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - Arc
     - Layout tool, ``scan_en`` case 0
     - Layout tool, ``scan_en`` free
     - Sign-off's timer
   * - launch clock at ``b_cos[4]/CLK``
     -
     -
     - 190.22
     - 190.22
     - 190.29
   * - ``u_row.b_cos[4]``
     - SDFHx1_SL
     - CLK to QN, rise
     - 65.06
     - 65.06
     - 65.06
   * - ``_35807_``
     - INVx1_SL
     - A to Y, fall
     - 12.67
     - 12.67
     - 12.67
   * - ``_35812_``
     - AO33x2_SL
     - A1 to Y, fall
     - 52.59
     - 42.21
     - 42.06
   * - ``rebuffer796``
     - INVx3_SL
     - A to Y, rise
     - 36.76
     - 36.20
     - 36.20
   * - ``rebuffer797``
     - INVx1_SL
     - A to Y, fall (5.15 ps of wire before it)
     - 27.40
     - 27.37
     - 27.38
   * - ``_40765_``
     - AO222x2_L
     - A2 to Y, fall
     - 70.01
     - 60.52
     - 60.53
   * - ``_40766_``
     - NAND2x1_L
     - A to Y, rise
     - 30.94
     - 30.52
     - 30.51
   * - ``_40808_``
     - OAI21x1_R
     - B to Y, fall
     - 27.89
     - 27.84
     - 27.84
   * - ``_40809_``
     - FAx1_L
     - CI to CON, rise, then SN, fall
     - 41.93 + 28.86
     - 41.91 + 28.86
     - 41.91 + 28.86
   * - ``_40845_``
     - FAx1_R
     - CI to CON, rise
     - 43.37
     - 43.37
     - 43.37
   * - ``_40846_``
     - INVx1_L
     - A to Y, fall
     - 21.48
     - 21.48
     - 21.48
   * - ``_40847_``
     - FAx1_L
     - CI to CON, rise, then SN, fall
     - 46.81 + 36.07
     - 46.81 + 36.07
     - 46.81 + 36.07
   * - ``_41037_``
     - XNOR2x1_R
     - B to Y, fall
     - 62.46
     - 62.46
     - 62.45
   * - ``_41039_``
     - XOR2x1_R
     - A to Y, fall
     - 57.05
     - 57.05
     - 57.06
   * - ``_41040_``
     - AND2x2_R
     - B to Y, fall
     - 48.05
     - 48.05
     - 48.06
   * - ``_41092_``
     - AO21x1_R
     - A1 to Y, fall
     - 41.21
     - 41.21
     - 41.19
   * - ``_41348_``
     - AO21x1_L
     - A2 to Y, fall
     - 32.31
     - 32.31
     - 32.31
   * - ``_41361_``
     - NAND2x1_SL
     - B to Y, rise
     - 13.79
     - 13.79
     - 13.79
   * - ``_41362_``
     - OA21x2_SL
     - B to Y, rise
     - 26.79
     - 26.79
     - 26.79
   * - ``_41365_``
     - XNOR2x1_L
     - B to Y, rise
     - 25.50
     - 25.50
     - 25.49
   * - data arrival at ``product_im_low[28]/D``
     -
     -
     - 1047.74
     - 1026.79
     - 1026.66
   * - capture clock, common-path credit, setup time
     -
     -
     - 1104.23, 24.52, 35.08
     - 1104.23, 24.52, 35.08
     - 1104.27, 24.53, 35.09
   * - slack
     -
     -
     - +15.92
     - +36.88
     - +37.06

Wires into each cell take the same delay in all three (within 0.01 ps), so only the
``rebuffer797`` wire is shown.

What the repairs see
--------------------

The repairs run in the layout tool on its estimates with ``scan_en`` free: placement wires at
the clock tree stage and global routes at the global route stage. On the final netlist (and on
``8_grt.odb`` for global routes, which holds the same cells) we took each endpoint's slack in the
flow's setting, less sign-off's, over sign-off's 300 worst endpoints (setup at SS, hold at FF):

.. list-table::
   :header-rows: 1

   * - Flow's figure
     - Setup, least / median / most (ps)
     - Hold, least / median / most (ps)
   * - placement estimate, ``scan_en`` free (clock tree stage)
     - -21.7 / -9.9 / +5.9
     - -1.8 / +0.4 / +8.1
   * - global route estimate, ``scan_en`` free (global route stage)
     - -25.2 / -13.6 / -2.3
     - -1.9 / +0.3 / +6.3
   * - global route estimate, ``scan_en`` case 0
     - -38.7 / -14.6 / -1.8
     - not taken
   * - ``final.spef``, ``scan_en`` free (final stage)
     - -14.7 / -6.8 / -2.3
     - -0.7 / +0.3 / +5.2
   * - ``final.spef``, ``scan_en`` case 0 (hand-off check)
     - -30.3 / -7.3 / -2.3
     - not taken
   * - sign-off's SPEF, layout tool (timer alone)
     - -9.2 / -0.5 / +0.04
     - not taken

A negative figure is pessimistic. Worst figures: hold at FF is +8.56 ps in the final stage,
+10.06 ps on global routes and +8.58 ps in sign-off.

Recommended repair settings
---------------------------

- Keep ``scan_en`` free in the repair stages, for setup as well as hold. Under case analysis the
  layout tool's AND-OR delays grow past the library's, and the worst path on global routes
  reads +17.94 ps free against -0.91 ps under case analysis, so setup repair would mend paths
  that sign-off passes. Left free, it costs no setup, because the shift
  paths have more than 237 ps at the functional period and ``scan_en`` is not timed from its
  port. Hold needs it free, so that the repair sees the shift-mode hold paths into the scan
  inputs, which do not depend on the period.
- Setup margin at global route: 0 ps (``PLANE_SETUP_MARGIN`` is 10 ps now). There the estimate
  was pessimistic on every one of sign-off's 300 worst endpoints, by at least 2.3 ps and by
  13.6 ps at the median, so a 10 ps margin asks for 12 to 35 ps more than sign-off needs (24 ps
  at the median).
- Setup margin at the clock tree: 6 ps. The placement estimate reads up to 5.9 ps optimistic on
  a few endpoints, and the global route stage repairs again afterwards. One variable now serves
  both stages, so this needs a second one (or 6 ps for both, which leaves at least 8 ps of
  pessimism at global route).
- Hold margin: keep ``PLANE_HOLD_MARGIN`` at 10 ps at both stages. The estimates read up to
  6.3 ps (global routes) and 8.1 ps (placement) optimistic on single endpoints, and ``plane_06``
  keeps 10 ps for flat timing.

These settings were not applied or run here.

Not checked
-----------

- Only release 1.0's base partition was measured, in the functional mode at SS (setup) and FF
  and SS (hold), at 0.943 ns. The top, the reject revision, TT, the shift mode and a layout built
  at 0.892 ns were not. The margins rest on this one layout.
- The clock tree stage's own database was not timed. Its estimate was measured on the final
  netlist with placement wires.
- Why the layout tool's AND-OR and OR-AND delays exceed the Liberty tables was not traced inside
  the tool. Only the cells on the paths above were compared arc by arc, not every cell family.
- The extraction difference was not split into coupling, via resistance and layer models.
- OpenSTA's own ``sta`` program was not run. Sign-off's timer is the OpenROAD session above,
  which gives sign-off's figures exactly.
- The flat check was not rerun with ``scan_en`` free.
