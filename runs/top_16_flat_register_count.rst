Register count of the flat check against the top's own sign-off
===============================================================

We ran the flat check (``make check-flat``, and ``REVISION=reject``) at commit c277c70 on the
release 1.2 layouts, built from a clean checkout of release 1.2. Each level's final netlist,
its SS and FF extraction and the top's ``timing/MODE/CORNER/sta.tsv`` were copied from that
build's sign-off folders into our own ``build/signoff``. The release 1.2 flat check's
``summary.json`` and ``ports.txt`` from the same build are the figures before the change.

Cause
-----

In release 1.2 the flat session took the top's port reference over 6,558 registers on
``clk_core``, and the top's own sign-off over the 6,554 sinks that its ``sta.tsv`` lists
(``clk_isp`` has 116 on both sides). A session of func at SS that listed the register clock pins
by name found the four extra pins to be the line-buffer SRAMs (``fakeram7_256x256``):

- ``g_overlap[0].u_overlap_add.u_line_buffer.u_ram/clk``
- ``g_overlap[1].u_overlap_add.u_line_buffer.u_ram/clk``
- ``g_overlap[2].u_overlap_add.u_line_buffer.u_ram/clk``
- ``g_overlap[3].u_overlap_add.u_line_buffer.u_ram/clk``

The timer lists a cell as a register when its Liberty has setup and hold checks against a clock
pin, and the SRAM views have them on ``clk``. The top's own sign-off counts only its own
registers in its clock and port figures, never a macro pin. No partition register, reset
synchronizer, spare flop or clock gate was among the difference.

The SRAMs are clocked early (376 to 421 ps at SS against a mean of 460.47 ps), so they pulled
the mean down by 0.04 ps and the flat session picked another reference register than sign-off.
Only the top's ``clk_core`` port paths were judged differently. Every ``clk_core`` input moved by
+0.17 ps of setup and +0.25 ps of hold slack at SS (+0.15 and +0.20 ps at FF), and the outputs
by the same amounts the other way, on 77 ports. Paths to and from the SRAMs and every path
between registers do not depend on the reference and are unchanged.

Fix
---

The flat check now leaves out the clock pins of cells that the Liberty marks as memories and
lists them, then compares the top's remaining registers of each clock by name with the sink
rows of the top's sign-off run in the same mode and corner. Any name on one side only is printed
and ends the session, so the check fails. From ``sta/func/SS/timing.log``, base revision::

   memory clock pin left out clk_core g_overlap[0].u_overlap_add.u_line_buffer.u_ram/clk
   registers of the top clk_core 6554 here, 6554 in sign-off's run, 4 memories left out, 0 differ
   port reference clk_core g_overlap[3].u_overlap_add.write_word[84]$_DFF_P_/CLK latency 460.47 mean 460.47 over 6554 registers of the top
   registers of the top clk_isp 116 here, 116 in sign-off's run, 0 memories left out, 0 differ

The flat session now picks the same reference registers as sign-off at both corners and in
both modes, and its worst port paths equal sign-off's to 0.01 ps:

.. list-table::
   :header-rows: 1

   * - Figure (943 ps, func)
     - Before
     - After
     - Top's own sign-off
   * - ``clk_core`` registers of the top
     - 6,558
     - 6,554
     - 6,554
   * - Reference register, SS
     - ``u_egress_fifo.g_entry[7].value[18]``
     - ``g_overlap[3].u_overlap_add.write_word[84]``
     - ``g_overlap[3].u_overlap_add.write_word[84]``
   * - Reference register, FF
     - ``g_overlap[3].u_overlap_add.final_lane[1][3]``
     - ``g_overlap[3].u_overlap_add.write_word[159]``
     - ``g_overlap[3].u_overlap_add.write_word[159]``
   * - ``scan_in[3]`` setup, SS / FF
     - +136.64 / +305.42 ps
     - +136.81 / +305.57 ps
     - +136.81 / +305.57 ps
   * - ``ingress_tdata[14]`` hold, SS
     - +68.79 ps
     - +69.04 ps
     - +69.04 ps

The other figures of the check did not move: setup +71.3 ps at 943 ps and +20.3 ps at 892 ps,
hold +32.1 ps at SS and +10.1 ps at FF, port hold +64.5 and +25.6 ps on ``egress_tready``.
The check passed on both revisions (``FLAT TIMING PASS``, 824 s for the base and 909 s for the
reject revision), with these figures in both and the same count in every mode and corner. The
layout tool's sessions made the same comparison with no difference.

Failing runs on a bad input
---------------------------

Both runs were func at SS, 943 ps, sign-off's timer alone. With the memory rule taken out of a
copy of the script, the check failed on the four SRAMs::

   registers of the top clk_core 6558 here, 6554 in sign-off's run, 0 memories left out, 4 differ
   register only here clk_core g_overlap[0].u_overlap_add.u_line_buffer.u_ram/clk
   Error: flat_timing.tcl, 208 the registers of the top clocked by clk_core differ from sign-off's run
   FLAT TIMING FAIL

With the reference register's sink row taken out of a copy of sign-off's ``sta.tsv``::

   registers of the top clk_core 6554 here, 6553 in sign-off's run, 4 memories left out, 1 differ
   register only here clk_core g_overlap[3].u_overlap_add.write_word[84]$_DFF_P_/CLK
   FLAT TIMING FAIL

Not checked
-----------

- The register list is compared with the top's run at 943 ps (``merge_engine``, or
  ``merge_engine_reject``) only. The fast-grade runs list the same tree, but were not read.
- The placed check and ``--port-reference all`` take no reference from the top's registers, so
  they make no comparison.
- ``make signoff`` was not run. The release 1.3 layouts were not built yet, so the check was
  not run on them.
