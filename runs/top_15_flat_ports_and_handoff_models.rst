Flat check on port paths, and the hand-off models in sign-off's timer
=====================================================================

Both checks were run at commit f8ffde8 on the release 1.1 layouts (runs ``plane_12`` and
``top_14``), read from the main build: the final databases under ``build/merge_*/layout`` and
the sign-off folders under ``build/signoff``. The base revision's flat check read
``merge_engine`` and ``merge_plane`` (``TOP_SIGNOFF_OUT``, ``PLANE_SIGNOFF_OUT``), the reject
revision's read ``merge_engine_fast_reject`` and ``merge_plane_reject``. The reject top is the
base top's layout, and its sign-off folder at 943 ps was not in the build.

Port budgets in the flat session
--------------------------------

In release 1.1 the flat check stopped judging paths that start or end at the top's ports,
after the reject revision's ``scan_in[3]`` read -0.33 ps of hold there (commit 60be2f8). The
top's port budgets count from the register nearest the mean clock arrival at the registers. In
the top's own sign-off the partitions are models, so that mean covers the top's 6,539
registers on ``clk_core``. In the flat session it took in the partitions' registers as well,
which arrive later, and every ``clk_core`` budget of the top moved by about 26 ps at FF.

The flat session now reads the constraints once before its grades, measures the mean over the
top's own registers and passes the register nearest it to the SDC in ``PORT_REFERENCE_PINS``.
Every path is judged again. The picked registers match the sign-off run's to 0.01 ps:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Flat check: register, latency, mean
     - Top's own sign-off (892 ps): register, latency, mean
   * - ``clk_core``, SS
     - ``g_overlap[2].u_overlap_add.final_lane[5][1]``, 445.39, 445.39 ps
     - ``g_overlap[0].u_overlap_add.g_gather[8].value[7]``, 445.395, 445.394 ps
   * - ``clk_core``, FF
     - ``g_overlap[0].u_overlap_add.g_gather[7].value[2]``, 273.61, 273.61 ps
     - ``g_overlap[2].u_overlap_add.final_lane[14][6]``, 273.613, 273.618 ps
   * - ``clk_isp``, SS / FF
     - ``u_egress_fifo.beat[3]``, 243.46 ps / ``out_data[40]``, 166.14 ps
     - ``out_data[40]`` at FF, 166.139 ps

The flat check counts 6,543 registers on ``clk_core``, four more than sign-off, which were not
traced. They move the mean by less than 0.01 ps.

Figures
-------

The check passed on both revisions. Figures in ps, sign-off's timer, every path judged:

.. list-table::
   :header-rows: 1

   * - Grade
     - Mode
     - Corner
     - Setup, base / reject
     - Hold, base / reject
     - Port paths, setup
     - Port paths, hold
   * - 943
     - func
     - SS
     - +75.9 / +75.9
     - +26.1 / +26.0
     - +122.6
     - +49.9
   * - 943
     - func
     - FF
     - +320.9 / +320.8
     - +11.3 / +3.1
     - +320.9 / +320.8
     - +19.2
   * - 943
     - shift
     - SS
     - +379.6
     - +26.1 / +26.0
     - +379.6
     - +49.9
   * - 943
     - shift
     - FF
     - +592.9
     - +11.3 / +3.1
     - +592.9
     - +19.2
   * - 892
     - func
     - SS
     - +24.9 / +24.9
     - +26.1 / +26.0
     - +97.3
     - +49.9
   * - 892
     - func
     - FF
     - +269.9 / +269.8
     - +11.3 / +3.1
     - +269.9 / +269.8
     - +19.2
   * - 892
     - shift
     - SS
     - +379.6
     - +26.1 / +26.0
     - +379.6
     - +49.9
   * - 892
     - shift
     - FF
     - +592.9
     - +11.3 / +3.1
     - +592.9
     - +19.2

The worst paths inside the design are those of release 1.1: +24.9 ps of setup in the
partitions at 892 ps, +11.3 ps of hold at the top and +3.1 ps in the reject partition. The port
paths against the top's own sign-off runs (``build/signoff/merge_engine*``, worst slack of the
paths that start or end at a port, from ``timing/MODE/CORNER/sta.tsv``):

.. list-table::
   :header-rows: 1

   * - Grade, mode, corner
     - Worst port path
     - Flat check
     - Top's own sign-off
   * - 943 func SS, setup
     - ``egress_tready``
     - +122.61
     - +122.61 (``merge_engine``)
   * - 892 func SS, setup
     - ``ingress_tdata[43]``
     - +97.31
     - +96.98 (``merge_engine_fast``, ``_fast_reject``)
   * - 943 / 892 func FF, setup
     - ``scan_out[1]``
     - +320.86 / +269.86 (reject +269.79)
     - +319.82 / +268.82 (reject +268.73)
   * - shift SS and FF, setup
     - ``rst_isp_n`` (recovery)
     - +379.60, +592.91
     - +379.60, +592.91
   * - func and shift, hold
     - ``egress_tready``
     - +49.86 (SS), +19.17 (FF)
     - +49.86, +19.17
   * - func FF, hold
     - ``scan_in[3]``
     - +26.14 (both revisions)
     - +26.02 (both revisions)

``scan_out[1]`` is driven by the last flop of ``u_plane3``'s chain, which the top's sign-off
reads through the partition's model, so the 1.0 ps there is the model against the netlist. The
0.33 ps on the ingress inputs at SS was not traced. The two runs pick different registers of
the same latency, whose clock paths can share different lengths of tree with the capturing
registers.

Failing run on a bad input
--------------------------

The old reference, the mean over every register (``--port-reference all``), on the reject
revision, func, FF, 892 ps::

   892    func   FF         +242.3       +0.0       -0.3       -0.3     +242.3       -0.3
   FAIL  892 func FF: hold slack -0.33 ps
   FLAT TIMING FAIL

with ``min scan_in[3] -0.33`` in the session's ``ports.txt``, against +26.14 ps with the top's
own reference.

Hand-off models in sign-off's timer
-----------------------------------

``make handoff`` (``handoff-base`` and ``handoff-reject``, with ``HANDOFF_PLANE_*``,
``HANDOFF_TOP_*`` and ``HANDOFF_TOP_GDS_*`` pointed at the main build's layouts) now times the
functional models of ``ss`` and ``ff`` in ``sta`` around a wrapper, with the hand-off SDC of
each grade less its reference pins, and compares each port's arcs with the same paths on the
netlist. The partition is compared with its hand-off netlist and SPEF (limit 2 ps), the top
with the flat check's port arcs of the same revision (limit 8 ps). Every other hand-off check
passed as before. From ``check_model_timing.log``, base revision::

   merge_plane ss setup       30 arcs, model minus netlist -0.31 to +0.04 ps, most optimistic rst_core_n by +0.32 ps
   merge_plane ff hold        30 arcs, model minus netlist -0.08 to +0.17 ps, most optimistic feed_sample[12] by +0.08 ps
   merge_engine ss hold        74 arcs, model minus netlist -7.91 to +10.17 ps, most optimistic scan_in[0] by +7.91 ps
   merge_engine ff hold        74 arcs, model minus netlist -5.77 to +3.72 ps, most optimistic scan_in[0] by +5.77 ps
   HANDOFF merge_plane models in sign-off's timer: 432 arcs at ff, ss within 2.0 ps of the netlist's, func_892, func_943
   HANDOFF merge_engine models in sign-off's timer: 1128 arcs at ff, ss within 8.0 ps of the netlist's, func_892, func_943

The table of all four kinds of arc is in ``doc/integration.rst`` (Models in sign-off's timer).
The partition's models agree with its netlist within 0.56 ps in both revisions. The top's
spread comes from the extraction: a flat session of func at SS on the layout's own SPEF of both
levels put the top's models within 0.40 ps on the optimistic side, and that session differs
from the flat check on sign-off's SPEF by -7.7 to +10.4 ps on the same arcs. The 7.91 ps on
``scan_in[0]`` at ``ss`` leaves 0.09 ps to the top's limit.

The models of the two grades give the same arcs to 0.01 ps. The model's session applies the
5% derates of the hand-off SDC, as an SoC applies its own, and the netlist's session those of
the project's SDC.

Failing run on a bad input
~~~~~~~~~~~~~~~~~~~~~~~~~~

The base partition's ``tt`` model copied in place of its ``ss`` model, so that the slow
corner's model is the typical one::

   merge_plane ss output_max  24 arcs, model minus netlist -142.50 to -131.00 ps, most optimistic scan_out[3] by +142.50 ps
   merge_plane models in sign-off's timer: ss func_892: cfg_frames[0] hold arc 129.59 ps in the model, 170.22 ps on the netlist, 40.63 ps optimistic
   merge_plane models in sign-off's timer: 94 more faults

and ``model_timing.py`` exited 1.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - This run
   * - Paths judged by the flat check
     - none that start or end at a top port
     - all
   * - Reference of the top's port budgets, flat
     - mean over every register, the partitions' included
     - mean over the top's own, as its own sign-off
   * - Reject ``scan_in[3]`` hold, func FF
     - -0.33 ps (not judged)
     - +26.14 ps (top's own sign-off +26.02 ps)
   * - Hand-off models timed in
     - the layout tool's timer
     - that and sign-off's timer, arc by arc against the netlist
   * - Flat check run time, each revision
     - 631 to 664 s (``top_13``)
     - 614 s (base), 623 s (reject)

Not checked
-----------

- The reject top's own sign-off at 943 ps (``merge_engine_reject``) was not in the build, so the
  reject revision's port paths were compared with its 892 ps run only. Its hold figures do not
  depend on the period.
- The shift models were not timed again in ``sta``. Their port arcs equal the functional ones
  (``check_models`` finds them differing only on the clock pins), and ``tt`` has no flat or
  sign-off reference.
- The reset inputs are bounded by ``set_max_delay`` and have no arc in either side of the
  comparison, so they are not compared there. The flat check judges their paths.
- ``make signoff`` was not run. It now runs ``make handoff`` after the flat checks of both
  revisions (``signoff-handoff``). The checks were run by their make targets with the folders
  on the command line.
- The README's open items still describe the release 1.1 scope of the flat check.
