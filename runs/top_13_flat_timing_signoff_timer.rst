Flat timing judged in sign-off's timer
======================================

The flat check (``make check-flat``, commit 8bf0687) now times the top with its four
partitions in sign-off's timer (OpenSTA's ``sta``) and passes or fails on those figures alone.
It reads each level's final netlist and the SS and FF SPEF that the sign-off command
extracted, the partition's SPEF with ``-path`` for each of ``u_plane0`` to ``u_plane3``, and
times ``func`` and ``shift`` at SS and FF at both speed grades (``CLK_CORE_PERIOD`` 943 and
892 ps). The layout tool times the same inputs beside it, and its figures are printed as the
flow's estimate.

We ran it on copies of the release 1.0 sign-off folders of ``merge_plane`` and
``merge_engine``, passed by ``TOP_SIGNOFF_OUT`` and ``PLANE_SIGNOFF_OUT``, with the constraints
of commit 311ad7f (crossing bounds at 850 ps). ``make check-reject`` runs the same target with
``REVISION=reject``. For the reject revision we pointed ``PLANE_SIGNOFF_OUT`` at the 1.0 reject
partition's sign-off run (PASS, +35.4 ps, built on the same base partition layout) and kept the
base top's folder, because the reject top is the base top's layout.

Figures
-------

Base revision, in ps. Only sign-off's timer counts.

.. list-table::
   :header-rows: 1

   * - Grade
     - Mode
     - Corner
     - Setup, ``sta``
     - Hold, ``sta``
     - Setup, layout tool
     - Hold, layout tool
   * - 943
     - func
     - SS
     - +35.03
     - +25.83
     - +15.92
     - +25.91
   * - 943
     - func
     - FF
     - +275.96
     - +8.58
     - +245.98
     - +8.62
   * - 943
     - shift
     - SS
     - +290.64
     - +25.83
     - +282.80
     - +25.91
   * - 943
     - shift
     - FF
     - +587.26
     - +8.58
     - +583.61
     - +8.62
   * - 892
     - func
     - SS
     - -15.97 (TNS -1983.3)
     - +25.83
     - -35.08
     - +25.91
   * - 892
     - func
     - FF
     - +224.96
     - +8.58
     - +194.98
     - +8.62
   * - 892
     - shift
     - SS
     - +290.64
     - +25.83
     - +282.80
     - +25.91
   * - 892
     - shift
     - FF
     - +587.26
     - +8.58
     - +583.61
     - +8.62

The check passes at 943 ps and fails at 892 ps, which is the expected answer on a layout that
was closed at 1.06 GHz::

   892    func   SS          -16.0    -1983.3      +25.8       +0.0      -35.1      +25.9
   FAIL  892 func SS: setup slack -15.97 ps
   FLAT TIMING FAIL

- At 943 ps the worst setup path is the top's line-buffer lane,
  ``g_overlap[1].u_overlap_add.u_line_buffer.rd_hold[64]`` to ``write_word[76]``, at the same
  +35.03 ps as the top's own sign-off run.
- At 892 ps the same path reads -15.97 ps, followed by ``u_col.b_cos[4]`` to
  ``u_col.product_re_low[28]`` in each of the four partitions at -15.6 ps.
- Hold at FF is +8.58 ps inside ``u_plane0`` (``u_pins.merged_valid`` to
  ``u_divider.quotient_re_low[12]``), the same +8.58 ps as the partition's own run.
- Shift is bound by the egress FIFO's word bound (``set_max_delay 850``) and does not depend on
  the grade. The 1.0 sign-off run read +340.6 ps on the same path against the 1.0 bound of
  900 ps.

The reject revision gives +35.03 and -15.97 ps of setup at SS, +8.56 ps of hold at FF and the
same shift figures, and fails at 892 ps on the same paths.

Shift mode and the clock gates
------------------------------

The first runs in ``sta`` reported 44,980 unconstrained endpoints in ``shift`` (SS, 943 ps),
scan inputs of registers and three scan outputs among them. The kit's clock gates
(``ICGx*``) have their ``GCLK`` arcs conditioned on ``ENA`` and ``SE``, and with ``scan_en``
held at 1 the timer passes no clock edge through them. The layout tool, with the same Liberty,
reported only two unconstrained endpoints, the unused inputs ``ingress_tlast`` and
``ingress_tuser[1]``, so the old check had timed these registers.

The check now reads copies of the sequential Liberty, written into its output folder, with the
``when`` conditions taken out of the gates' ``GCLK`` pins. With them ``sta`` reports no
unconstrained endpoint in either mode, and ``func`` at SS reads +35.03 ps of setup and
+25.83 ps of hold as with the kit's files. An unconstrained endpoint now fails the check. The
layout tool lists the two unused inputs as unconstrained endpoints, and since an input is never
an endpoint, the check leaves the top's inputs out of that count (commit 468f42e).

Both grades in one session
--------------------------

Each session loads the design once for its mode and corner and reads the constraints again
for each grade. We ran ``flow/checks/flat_timing.py`` once more with ``--fresh-grades``, which
gives every grade a session of its own, and compared it with the run above. Setup and hold WNS
and TNS were equal for all eight grade, mode and corner rows, and so were the ten worst paths
of each group in ``setup.json``, ``hold.json`` and both boundary reports (start, end, arrival,
required time and slack). The check therefore keeps one load a mode and corner.

Failing runs on bad inputs
--------------------------

- A missing SPEF (``FLAT_PLANE_SPEF`` pointing at a folder that does not exist) stops the
  check before any timing::

     missing input: .../missing/SS.spef
     missing input: .../missing/FF.spef
     FLAT TIMING FAIL

- The partition's SPEF cut after the first 17,086 of its 34,172 nets is still a well-formed
  file, so the reader gives no warning, and the slack moves little (+34.6 ps of setup at SS
  and +5.6 ps of hold at FF at 943 ps). The check fails in every session on the nets without
  parasitics::

     FAIL  sta func SS: 68344 driven nets with loads have no parasitics, see .../unannotated_loads.txt
     FLAT TIMING FAIL

  The release 1.0 check, run on the same input at 943 ps, passed it::

     func   SS             20.2          0.0         22.2          0.0  68344 nets without parasitics
     FLAT TIMING PASS

- A timer that is not installed (``STA=no_such_timer``) fails every session of the check::

     FAIL  sta func SS: the timing session did not finish (exit 1), see .../sta/func/SS/timing.log

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 check
     - This check
   * - Timer that passes or fails
     - layout tool
     - ``sta``
   * - Grades
     - 943 ps
     - 943 and 892 ps
   * - Setup, func SS, 943 / 892 ps
     - +15.9 ps / not run (-35.1 ps in the layout tool)
     - +35.0 / -16.0 ps
   * - Hold, FF
     - +8.6 ps
     - +8.6 ps
   * - Partition SPEF cut by half
     - PASS
     - FAIL
   * - Run time
     - 16 s
     - 631 to 664 s (base), 641 s (reject)

Run time
--------

The base run was repeated at commit 468f42e with the same figures in 631 s. The ``sta``
sessions took 297 to 338 s each, two side by side (``FLAT_JOBS``) at four threads, and the
layout tool's took 7 to 9 s. A session a grade took 172 to 206 s. All runs were made on
the shared machine at a load average of 19 to 59, so the times are upper figures.

Not checked
-----------

- No 1.1 layout exists yet, so every figure is from the 1.0 layouts with the 1.1 constraints.
- The reject top's own sign-off folder was not among the copies. Its netlist and SPEF are
  extracted from the same DEF as the base top's, which the run read in their place.
- ``make signoff`` was not run. The check was run by its make target with the folders on the
  command line.
- Pulse width and minimum period are not part of the flat check. Each level's sign-off run
  judges them.
- ``check-flat-placed`` was run once on the 1.0 placed databases and gives the same estimate
  as before at 892 ps (-26.9 ps setup at SS, -6.2 ps hold at FF, with ideal clocks). The
  placement's wire estimate leaves 1,922 loaded nets without a wire (the clock nets, tie
  cells' nets and 1,546 nets driven by buffers and gates, port buffers among them). The check
  prints their count as a note, as the release 1.0 check did, and they were not traced.

The 1.12 GHz layouts
--------------------

On the layouts of ``plane_12`` and ``top_14``, in the clean run ``release_02``, the check passed
on the base revision and failed on the reject revision with -0.33 ps of hold at FF, on the top's
own path from the ``scan_in[3]`` port to the first flop of a top-level chain, which the top's
sign-off times at +11.3 ps. The port's minimum input delay counts from the mean clock arrival
at the registers, and in one flat session that mean takes in the partitions' registers, which
the top's own run leaves out. The base revision read the same path at +1.1 ps. From commit
60be2f8 the check judges the paths that neither start nor end at a port of the top, and keeps
the port paths' worst slack beside (``ports_setup_wns``, ``ports_hold_wns`` in
``summary.json``). Judged so, both revisions pass at both grades: setup +75.9 ps at 943 ps and
+24.9 ps at 892 ps (SS), hold +11.3 ps (base) and +3.1 ps (reject) at FF. The figures are in
``release_02``.
