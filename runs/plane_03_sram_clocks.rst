SRAM clocks on the partition's tree
===================================

First clock trees of the stitched partition, at SS and FF in one session, with a skew bound of
30 ps and M5 wire values. Three ways of clocking the six SRAMs were built on the same
placement and repaired the same way (10 ps of setup and hold margin).

In the first, the SRAM clock pins were taken off the clock before the tree was built and each
was joined afterwards to the ungated leaf net whose buffer stood nearest. The leaves near the
accumulator banks all lie behind clock gates, so the ungated leaves found were up to 70 um
away, and each SRAM's 25 fF pin came at the end of a long branch::

   18   44.80   32.87   25.52  175.96 ^ clkbuf_leaf_41_clk_core/Y (BUFx8_ASAP7_75t_R)
                91.44   38.72  214.68 ^ u_transpose.u_tbank0.u_ram/clk (fakeram7_256x32)
                        50.00  265.40   library hold time
                               -52.02   slack (VIOLATED)

The SRAMs were clocked up to 407 ps at SS, against 266 to 330 ps at the registers, and hold
repair needed 1,737 buffers. In the second, each SRAM got a buffer of its own beside its pin,
a twin of that leaf buffer driven from the same net. That sharpened the edge but left the long
branch, and the north sum bank was still clocked at 384 ps.

In the third the SRAMs stayed on the clock. The tree builder gave each one a leaf buffer of its
own (BUFx24) at the registers' level of the tree, and the latest SRAM was clocked at 333 ps,
inside the registers' spread. This one needed the fewest hold buffers, and the flow keeps it.

.. list-table::
   :header-rows: 1

   * - SRAM clocks
     - Latest SRAM clock (SS)
     - Hold before repair (FF)
     - Setup after repair (SS)
     - Hold buffers
   * - on the nearest ungated leaf
     - 407 ps
     - -52.0 ps
     - +6.0 ps
     - 1,737
   * - own twin of that leaf's buffer
     - 384 ps
     - -32.6 ps
     - +23.1 ps
     - 1,028
   * - left to the tree builder
     - 333 ps
     - -33.3 ps
     - +21.5 ps
     - 687

All figures are the flow's estimates on placed wires, and all rest on the SRAMs' typical-only
views. Most of the remaining hold buffers sit on scan paths (QN to SI of the next flop in a
chain) and on the SRAMs' inputs, which need 50 ps of hold.
