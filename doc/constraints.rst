Constraints
===========

Each level has one constraint file, ``constraints/merge_plane.sdc`` and
``constraints/merge_engine.sdc``, which reads the mode from ``SIGNOFF_MODE`` (a Tcl variable or
the environment) and defaults to ``func``. Times are in ps and loads in fF, as the ASAP7
libraries give them. The files are arranged by clock and then by interface.

The block has two speed grades, 1.06 GHz and 1.12 GHz, signed off on one layout. Each file reads
the grade's functional period of ``clk_core`` from ``CLK_CORE_PERIOD`` (943 or 892 ps, a Tcl
variable or the environment) and stops without it. The period, and the partition's port budgets
derived from it, are the only difference between the grades. The layout is built and repaired
at 892 ps (``CLK_CORE_PERIOD`` in the ``Makefile``), and each sign-off configuration sets its
grade's period for each mode.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk_core``
     - ``clk_isp`` (top only)
     - ``scan_en``
   * - ``func``
     - 943 ps (1.06 GHz) or 892 ps (1.12 GHz)
     - 1250 ps (800 MHz), asynchronous
     - 0 by case analysis
   * - ``shift``
     - 10 ns (100 MHz)
     - 10 ns (100 MHz), asynchronous
     - 1 by case analysis

Both clocks have 30 ps of setup and 8 ps of hold uncertainty. Cells and nets are derated by 5%
early and late. The SRAM macros have only a typical view, so their cell delays carry 10%.
Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output drives 5 fF. We set no clock
groups, so every path between the two clocks is either bounded by an exception below or is
timed, and then fails, as a synchronous path.

Top-level port budgets
----------------------

The top's budgets are the specification's. They count from the mean clock arrival at the
registers (``at_mean_arrival``), so they stay right after the clock tree is built. In the top's
own timing the partitions are models, so the mean covers the top's own registers. The flat check
times the partitions' registers too, and there the mean would take them in. That session
therefore measures the mean over the top's registers itself and passes the register nearest it
in ``PORT_REFERENCE_PINS``, which the SDC then uses in place of ``at_mean_arrival``
(``doc/integration.rst``, Flat timing).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (max)
     - Output delay (max)
   * - ``ingress_tdata``, ``ingress_tvalid``, ``ingress_tlast``, ``ingress_tuser``
     - ``clk_core``
     - 400
     -
   * - ``ingress_tready``
     - ``clk_core``
     -
     - 450
   * - ``egress_tready``
     - ``clk_isp``
     - 500
     -
   * - ``egress_tdata``, ``egress_tvalid``, ``egress_tlast``, ``egress_tuser``
     - ``clk_isp``
     -
     - 560
   * - ``scan_in[3:0]``, ``scan_out[3:0]`` in ``func``
     - ``clk_core``
     - 400
     - 450
   * - ``scan_in[4]``, ``scan_out[4]`` in ``func``
     - ``clk_isp``
     - 500
     - 560
   * - every port in ``shift``
     - its chain's clock
     - 3000
     - 3000

Minimum delays are 0 throughout. The scan ports carry no function in ``func``, but the chains
end at them, so they take the budgets of their clock's interface.

Partition port budgets
----------------------

Every partition port is registered next to its pin, and so is the top's side of each
connection. A path across the boundary is therefore one register to register path, which has
one period, ``T``, for the partition's inner side, the top's wire between the partition pin
and the top's register, and the top's inner side. We estimate the top's wire at ``w`` = 100 ps.
The longest such wire runs from the ingress strip on the west edge to the feed pins of planes
2 and 3, about 200 um on M6 and M7 with two repeaters. Each side gets half of what is left:

.. list-table::
   :header-rows: 1

   * - Grade
     - ``T``
     - Partition's inner side, (T - w) / 2
     - Outside the pin (input or output delay), T - (T - w) / 2
   * - 1.06 GHz
     - 943 ps
     - 421.5 ps
     - 521.5 ps
   * - 1.12 GHz
     - 892 ps
     - 396 ps
     - 496 ps

The same delay applies to every input and output of the partition in ``func``, including the
synchronized reset, which the top drives from a register. In ``shift`` every port has 3000 ps,
as at the top. The partition's sign-off configuration holds these budgets as its own limits.

The minimum delay of every input is 0, counted from the tree's mean arrival. The layout's
repair sessions after the clock tree and at global routing set ``PORT_HOLD_MARGIN`` to 12 ps,
and the SDC then gives the inputs a minimum delay of -12 ps, so that the repair leaves the
input paths 12 ps more hold than its own margin. Detailed routing took about 11 ps from the
``scan_in[0]`` path after the repair in release 1.1 (``plane_12``). Sign-off, the timing views
and the final stage's reports leave the variable unset.

Exceptions
----------

Each exception has its reason in a comment beside it. There is no clock group and no false
path that cuts setup.

.. list-table::
   :header-rows: 1

   * - Exception
     - Paths
     - Reason
   * - ``set_case_analysis 0 scan_en`` (``func``), ``1`` (``shift``)
     - scan enable
     - Each mode holds scan at its state. The two modes together time both values.
   * - ``set_max_delay 850 -ignore_clock_latency`` and ``set_false_path -hold``
     - from ``rst_core_n`` and ``rst_isp_n``
     - Asynchronous reset pins. They reach only the reset synchronizers, whose clear and set
       need a bounded delay for recovery and no hold check against either clock.
   * - the same pair
     - from ``clk_core`` to the first stage of the write pointer's synchronizer, and from
       ``clk_isp`` to that of the read pointer's
     - Gray pointers of the egress FIFO. The bound stays below one period of either clock, so a
       synchronizer sees at most one changing bit.
   * - the same pair
     - from each clock to the first stage of the synchronizer that carries its domain's reset
       into the other domain
     - The reset state of one side reaches the other side's pointer logic.
   * - the same pair
     - from the FIFO words to ``clk_isp``
     - A word is read only after the synchronized write pointer has passed it, two ``clk_isp``
       cycles after it was written.

The bound of 850 ps is the same in both grades. It is the longest ``set_max_delay`` that the
1.12 GHz grade's specification allows, and below the 900 ps of the 1.06 GHz grade.

Budgets at 892 ps
-----------------

At 1.12 GHz a register-to-register path has 892 - 30 = 862 ps after the setup uncertainty,
against 913 ps at 1.06 GHz, so every path that closed with less than 51 ps at 943 ps must be
made faster. The top's port budgets do not change, so an ingress input has 892 - 400 - 30 =
462 ps to its first register and ``ingress_tready`` has 892 - 450 - 30 = 412 ps from its
register, each counted from the registers' mean clock arrival. The egress ports are on
``clk_isp``, which stays at 1250 ps. The crossing bounds of 850 ps stay below one period of
``clk_core`` at either grade.
