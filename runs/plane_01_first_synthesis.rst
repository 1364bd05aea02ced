First synthesis and the tile size
=================================

Synthesis of both levels at SS (RVT, then LVT where timing needs it), from the RTL of commit
``5cd30eb``, with the tile size at 16.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Plan
     - Registers
     - Slack (layout estimate)
   * - ``merge_plane``
     - 29,177
     - 28,000
     - 5,362
     - +4 ps
   * - ``merge_engine`` (own cells)
     - 20,081
     - 18,000
     - 6,632
     - -5 ps (``ingress_tready`` output)

The partition is 4% over the plan and the top 12% over, both well inside the limits (1.5 times
twice the plan). At a tile size of 8 a pass is 64 cycles, and the partition's pipeline from the
row engine to the q write (333 cycles at 16) no longer fits in two passes, so 8 needs a new
schedule. The tile size therefore stays at 16, which is also the size nearest the plan.

The arithmetic units make up about 22,400 of the partition's cells (two FFT engines of about
5,200 each, the weight pipeline 4,750, the divider 5,960, the window 1,270). The top's four
overlap-add lanes are about 4,000 cells each. The line buffer's 256-bit holding register was
then moved behind a clock gate, which takes out its load multiplexers (about 800 cells a lane).

The top's -5 ps is counted by synthesis from the clock source. Sign-off counts port budgets
from the mean register arrival, so it is not expected to carry over. Before any repair, the
ideal-clock slack is -89 ps in the partition (window column product and the row FFT
multiplier) and -35 ps at the top (``egress_tready`` into the FIFO head flags).
