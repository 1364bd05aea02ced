Burst merge engine
==================

The burst merge engine sits between the frame aligner and the ISP back end of a phone camera
SoC. For each 16 x 16 half-overlapped tile of each Bayer plane it merges a burst of 2 to 8
aligned raw frames in the frequency domain. Each frame's tile is windowed and transformed by a
2-D FFT, and each bin is weighted by \|X\|\ :sup:`p` with p from 0 to 11. Per bin we keep a
running sum of weighted spectrum and a running sum of weight. After the last frame the sums
are divided and transformed back, and the tiles are overlap-added into the output stripe.

The design is built in ASAP7 in two speed grades, 1.06 GHz and 1.12 GHz, which are signed off
on one layout of each level: a layout closed at 1.12 GHz also meets 1.06 GHz. The four Bayer planes are independent and run in
lock-step, so one hardened partition is placed four times under a top level that owns the
ingress, the overlap-add line buffers and the egress. The ports, the stream formats and the
reset behaviour are specified in ``doc/interface.rst``. The reference model
(``model/merge_model.py``) implements the rules of this document bit for bit, and the review
of the plan is kept in ``doc/design_review.rst``.


Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Placed
     - Own cells (estimate)
   * - top
     - ``merge_engine``
     - once
     - 18,000
   * - partition
     - ``merge_plane``
     - ``u_plane0`` to ``u_plane3``
     - 28,000 each

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Drives
   * - ``clk_core``
     - 1.06 GHz (0.943 ns) or 1.12 GHz (0.892 ns), by speed grade
     - all partition logic, ingress, overlap-add, egress packer, write side of the egress FIFO
   * - ``clk_isp``
     - 800 MHz (1.25 ns), asynchronous to ``clk_core``
     - read side of the egress FIFO only

There are two modes. In the functional mode both clocks run at their full rate. In scan shift
both clocks run at 100 MHz with ``scan_en`` high. There is no separate capture mode.

Each reset pin goes through a reset synchronizer in its own domain that asserts
asynchronously and releases synchronously. All other flops use synchronous reset, because
no ASAP7 scan flop has an asynchronous clear. The partitions get the synchronized core reset
and pass it through a reset synchronizer of their own, so they leave reset two edges after the
ingress. The cycle-by-cycle release at the ports is given in ``doc/interface.rst``.
Only control state is reset. Datapath registers have no reset.


Data flow
---------

Partition
~~~~~~~~~

One partition handles one bin per cycle. The units, in stream order:

- Feed buffer. An eight-entry FIFO behind the ``feed_*`` pin registers. Each entry carries
  the sample, the tile start, frame start, last tile and reject bits, and the tile's
  configuration (N - 1 and p).
- Window. The sample is multiplied by a separable raised-cosine window from a 16-entry
  table, so that half-overlapped tiles sum to one.
- Row engine. A pipelined 16-point FFT (radix-2\ :sup:`2` single-path delay feedback) taking
  one sample per cycle. It also runs the first inverse transform by conjugating its input and
  output.
- Transpose banks 0 and 1. The row engine writes one bank while the column engine reads the
  other, and they swap at the end of each pass.
- Column engine. The same FFT structure along the other axis of the tile.
- Magnitude and power. \|X\|\ :sup:`2` gives log2 \|X\| through a leading-one index and a
  mantissa table. p times that log gives the weight as an exponent and a mantissa from an
  exp2 table. The weighted spectrum is the mantissa times X under the same exponent.
- Accumulator. Per bin it keeps the real and imaginary sums and the weight total under one
  shared exponent, in two pairs of banks.
- Divider. After the last frame it takes the reciprocal of the weight total (normalize,
  table, one Newton step) and multiplies both sums by it. The shared exponent cancels, so the
  merged spectrum q is fixed point.
- Inverse. q goes back through the row and column engines, and the column engine delivers
  the merged tile on ``merged_*``.

Top
~~~

- Ingress. An AXI4-Stream slave with a two-entry skid buffer and a registered
  ``ingress_tready``. The decoder separates configuration beats from tile beats, keeps the
  configuration registers and the stripe state, and sends the four 16-bit lanes to the four
  partitions with the same control bits. A tile beat leaves the skid buffer only while all four
  partitions show ``feed_ready``, so ``ingress_tready`` falls once the buffer holds two beats
  that wait for them.
- Overlap-add. One per plane, each with its own 256 x 256 line buffer.
- Egress. The packer joins the four planes into one 64-bit beat per sample position and
  orders each 8 x 8 block in raster order. A 16-entry asynchronous FIFO crosses to
  ``clk_isp``.


Pass schedule
-------------

A pass is 256 enabled cycles at the row-engine input. For a burst of N frames the row engine
runs, for tile t, the passes F1(t), I(t-1), F2(t), ..., FN(t). Fk is the forward pass of
frame k and I(t-1) is the inverse pass of the previous tile. The column engine runs the same
sequence exactly 256 + L_ROW enabled cycles later, where L_ROW is the latency from the
row-engine input to its transpose write of the same position. The column engine starts to
read a transpose bank in the cycle after the row engine's last write to it.

A tile therefore takes (N + 1) x 256 cycles, with no idle pass in steady state.

Forward, inverse and idle passes all reach the row-engine input on the same cycle of the
pass, because the transpose banks have no slack. Each bank is written for one pass, read for
the next and written again. The window path and the q read are therefore issued early by their own
latencies (L_WIN and L_QREAD).

Accumulator banks
~~~~~~~~~~~~~~~~~

The banks are used as two pairs. Pair 0 is sum bank 0 with weight bank 0, and pair 1 is sum
bank 1 with weight bank 1. In a pass:

- F1 writes its contribution into a pair without reading.
- Fk, for k from 2 to N, reads the pair written by F(k-1) and writes the other pair.
- FN sends its new sums straight to the divider and writes q into the pair it did not read.
- F1(t+1) writes the pair that FN(t) read. F2(t+1) writes the pair that held q(t), after
  I(t) has read it.

The table follows one tile for N = 3, with A the pair that F1(t) writes and B the other. The
accumulator columns lag the column engine by its latency, and the q read leads the row engine
by L_QREAD.

.. list-table::
   :header-rows: 1

   * - Row engine
     - Column engine
     - Accumulator reads
     - Accumulator writes
     - q read
   * - F1(t)
     - F3(t-1)
     - A
     - q(t-1) into B
     -
   * - I(t-1)
     - F1(t)
     -
     - A
     - q(t-1) from B
   * - F2(t)
     - I(t-1)
     -
     -
     -
   * - F3(t)
     - F2(t)
     - A
     - B
     -
   * - F1(t+1)
     - F3(t)
     - B
     - q(t) into A
     -
   * - I(t)
     - F1(t+1)
     -
     - B
     - q(t) from A

Note that with N odd the pair that F1 writes alternates from tile to tile, and with N even it
stays the same.

Accumulator timing
~~~~~~~~~~~~~~~~~~

The sum and weight banks of a pair are read in enabled cycle T (the SRAM samples the address
at the edge that ends T). In T + 1 the exponent compare runs on the raw SRAM output and its
select is registered. In T + 2 the aligned add runs and its result goes straight into the SRAM
write pins, so the write-back is at the edge that ends T + 2. This slot is fixed, so the read
cycle cannot be pipelined further.

Tail registers
~~~~~~~~~~~~~~

A forward pass Fk with k from 2 to N - 1 is followed by F(k+1), which reads the pair that Fk
writes. Fk's last two write-backs fall in F(k+1)'s first two read cycles, in the same bank.
These two write-backs (bins 247 and 255, the last two positions of the column order) are not
written to the SRAM. They are held in two tail registers with their bin address, S, W and E,
and F(k+1) reads those two bins from the tail registers. Nothing else reads the two SRAM words
before F(k+2) writes them again.

F1 is followed by an inverse pass in the column order, and FN writes q into the other pair, so
neither needs the tail registers.

Holding registers
~~~~~~~~~~~~~~~~~

SRAM read data is used in the cycle after the read only. The kit's model drives X after an
edge with chip enable low, and each SRAM's clock is gated off in cycles without a request, so
what the outputs hold later is not defined. Each read is captured in a holding register in the
cycle after it, whether or not the pipeline advances in that cycle. The SRAM wrappers contain
these registers.

q placement and the gap rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

FN writes q (32 bits, real and imaginary) into the pair it did not read. q of bin b goes to
that pair's sum bank if bit QB of b is 0, and to its weight bank if the bit is 1, at address b.
In a sum bank q takes bits 31:0 of the word.

The inverse pass reads q in natural bin order. FN writes it in the column engine's order,
which is bit-reversed within each group of 16 bins. We make the q read of a pass position
exactly G enabled cycles later than the q write of the same position, with these rules:

- G is a multiple of 16, so QB, the lowest set bit of G, is bit 4 or above. Reordering within
  a group of 16 leaves bit QB alone, and position x and position x - G differ in bit QB. A q
  write and a q read in the same cycle therefore go to different banks.
- G is larger than 9, the largest reorder distance within a group, so each bin is written
  before it is read.
- 256 + L_ROW + L_Q + L_QREAD + G = 512, where L_Q is the latency from the column-engine
  input to the q write and L_QREAD the latency from the q read to the row-engine input. Any
  remainder is padded on the q write side, after the divider, because padding on the read
  side would move the q read ahead of the feed pop.

The RTL derives these values as constants and stops elaboration if a rule fails. Any
latency added during timing closure is taken from G. The built values are below.

.. list-table::
   :header-rows: 1

   * - Term
     - Made of
     - Cycles
   * - L_ROW
     - row engine (L_FFT = 24)
     - 24
   * - L_Q
     - transpose read and its register (2), column engine (24), magnitude and power
       (L_MAG = 12), accumulator read, compare and add (3), divider input register and
       divider (L_DIV = 12)
     - 53
   * - L_QREAD
     - SRAM read, holding register and the q register where q crosses the partition
     - 3
   * - G
     - 512 - 256 - 24 - 53 - 3, a multiple of 16 with no padding
     - 176 (QB = 4)

From a row-engine input to the q write of the same bin takes 24 + 256 + 53 = 333 cycles,
against the bound of 512 - 176 = 336.

End of a stripe and the first tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top marks the last tile of a stripe on ``feed_last_tile``. After that tile's FN the row
engine runs an idle pass in place of the missing F1, then I of the last tile, then a wait
pass. The wait pass covers the 54 cycles by which the column engine trails the row engine,
so that the last merged sample leaves before the sequencer waits for the next tile. If the
next tile's first beat is in the feed buffer when the wait pass ends, that tile starts at
once. Otherwise a second wait pass runs, and the sequencer holds at its last slot until the
beat arrives. The first tile of a run, after a reset or after a stripe has ended, gets an idle
pass in place of its I pass. Idle and wait passes write nothing and produce no merged output.

A stripe therefore costs three passes (768 cycles) more than its tiles when the next stripe
follows without a gap, and at least four (1,024 cycles) when the feed buffer is empty at the
end of the first wait pass.

Configuration is sampled at the first beat of each tile and travels with the tile through the
feed buffer and the pass tags.

Stall
~~~~~

Each partition has its own sequencer. The four see the same feed beats and the same
``merged_ready``, so they stay identical. The whole partition pipeline advances on one
enable, ``advance``:

- ``advance`` is low while the registered ``merged_ready`` is low.
- ``advance`` is low while a forward pass needs a feed beat and the feed buffer is empty. The
  beat is popped L_WIN cycles before its row-engine slot.
- Idle and inverse passes do not wait for feed beats.

Large register groups (the FFT delay lines and the pipeline stages) are clock-gated by
``advance`` through the clock gate wrapper, whose test enable is ``scan_en``. Each SRAM's
clock is gated by its own request, which includes ``advance``, in the same way.

Pass-type clock gates
~~~~~~~~~~~~~~~~~~~~~

Some groups work only in some passes. Their gates take ``advance`` AND a window that is open
while the group holds data of a pass that uses it. Each window is stated at the group's own
point in the pipeline, counted in advance cycles from the start of a pass at the sequencer
(the pop of its first feed beat), and decoded from the pass stages and the pass register.
These change only on ``advance``, so a stall on a window's first or last slot keeps the window
as it is until the advance that it waits for. A window may open early and close late, never
the other way. ``scan_en`` opens every gate.

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Used in
     - Opens at
     - Closes after
   * - Window unit
     - all of the unit
     - forward passes
     - 0, the pop of the pass's first sample
     - 259, the row input's slot 255 of the pass
   * - Magnitude and weight (both gates)
     - all of the unit
     - forward passes
     - 310, the weight point's slot 0
     - 577, the accumulator read point's slot 255
   * - Divider (both gates)
     - all of the unit
     - FN, the last frame of a tile
     - 322, the accumulator read of FN's first bin
     - 592, the q write of FN's last bin
   * - Accumulator contribution registers
     - ``contrib_*``
     - forward passes
     - 322, the read point's slot 0
     - 577, the read point's slot 255
   * - Accumulator compare registers
     - ``shift_*``, ``keep_*``, ``align``, ``new_e``
     - forward passes
     - 323, the compare point's slot 0
     - 578, the compare point's slot 255
   * - SRAM holding registers
     - ``rd_hold`` of each wrapper
     - cycles after a read
     - the cycle after a read request
     - that cycle

The divider's window lies past the end of FN at the sequencer, in the F1 and I passes of the
next tile, so its pass stages take the tag of the previous pass (offsets over 256). Outside
its window a group keeps its registers, and no other unit reads its output there. The gated
groups have no reset. Unknown values after reset leave the divider within its 12 stages, before
its first q write, and the other groups before their first output is taken.

An assertion in the partition and in the accumulator holds that every advance inside each
window clocks its group. The windows there are stated from the points that put data into the
group and take it out (the pop and row input, the weight and read points, the read point of
FN and the q write).

Feed buffer
~~~~~~~~~~~

The feed boundary is registered on both sides, so ready and data make a round trip of
several cycles. The feed buffer has eight entries, and ``feed_ready`` is high only while at
least four of them are free, counting the beat in the pin register. The top launches a beat
only from its registered copy of ``feed_ready``, so at most two beats arrive after
``feed_ready`` falls at the pins, and these land in the free entries. The exact rule is
in ``doc/interface.rst``.


Number formats and rounding
---------------------------

All values are integers. rnd(v, s) is (v + 2\ :sup:`s-1`) >> s with an arithmetic shift,
that is round half up, for s >= 1. sat(v, lo, hi) clamps v to lo..hi. "signed n" is two's
complement on n bits.

.. list-table:: Formats along the data path
   :header-rows: 1

   * - Value
     - Format
     - Range
   * - input sample s
     - unsigned 14 (bits 13:0 of a 16-bit lane)
     - 0..16383
   * - windowed sample y
     - unsigned 14, fed as the signed 16-bit real part, imaginary 0
     - 0..16383
   * - FFT internal values
     - signed 22 is enough, no rounding except at the twiddles
     -
   * - row engine output
     - signed 16, real and imaginary
     - -32768..32767
   * - transpose word
     - {im[15:0], re[15:0]}
     -
   * - column engine output X
     - signed 21, real and imaginary
     - no overflow
   * - M = re\ :sup:`2` + im\ :sup:`2`
     - unsigned 41
     -
   * - log L
     - 14 bits, 1/256 units of log2 M
     - 0..10495
   * - weight exponent ew
     - unsigned 8
     - 0..230
   * - weight mantissa wm
     - unsigned 16
     - 0 or 32768..65359
   * - contribution cre, cim
     - signed 24
     -
   * - contribution cw
     - unsigned 28
     -
   * - stored sums S_re, S_im
     - signed 27
     -
   * - stored weight total W
     - unsigned 32
     -
   * - shared exponent E
     - unsigned 8, 0 is the smallest code
     -
   * - merged spectrum q
     - signed 16, real and imaginary
     - -32767..32767
   * - merged sample
     - signed 16
     - -32768..32767
   * - overlap-add partial sum
     - signed 16, saturating at each update
     - -32768..32767
   * - egress sample
     - unsigned 14 in a 16-bit lane
     - 0..16383

Window
~~~~~~

The window table is W1[n] = round(65536 sin\ :sup:`2`\ (pi (n + 0.5) / 16)) for n = 0..15,
using Python's round() on the floating-point value. W1[n] + W1[n + 8] is exactly 65536.

.. list-table::
   :header-rows: 1

   * - n
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - W1[n], W1[15 - n]
     - 630
     - 5522
     - 14563
     - 26375
     - 39161
     - 50973
     - 60014
     - 64906

A sample s at tile row r and column c becomes t = rnd(s W1[c], 16), then y = rnd(t W1[r], 16).
The column factor is applied first.

FFT engine
~~~~~~~~~~

Both engines compute the same 16-point radix-2\ :sup:`2` decimation-in-frequency transform.
The input a[0..15] is complex with signed 16-bit components, and the internal values are
exact. -j(x + jy) is y - jx. The stages, on positions 0..15:

.. list-table::
   :header-rows: 1

   * - Stage
     - Rule
   * - A (span 8)
     - for n = 0..7: b[n] = a[n] + a[n + 8], b[n + 8] = a[n] - a[n + 8]
   * - B (span 4)
     - for h = 0 and 8, n = 0..3: u = b[h + n + 4], multiplied by -j when h = 8;
       c[h + n] = b[h + n] + u, c[h + n + 4] = b[h + n] - u
   * - twiddle
     - position p = 8 k1 + 4 k2 + n3 (n3 = 0..3): d[p] = cmul(c[p], m) with
       m = n3 (k1 + 2 k2), and d[p] = c[p] unrounded when m = 0
   * - C (span 2)
     - for each base q = 0, 4, 8, 12 and n = 0..1: e[q + n] = d[q + n] + d[q + n + 2],
       e[q + n + 2] = d[q + n] - d[q + n + 2]
   * - D (span 1)
     - for each even q: u = e[q + 1], multiplied by -j when bit 1 of q is set;
       f[q] = e[q] + u, f[q + 1] = e[q] - u

The twiddle product is cmul(x + jy, m) = rnd(x WR[m] - y WI[m], 14) + j rnd(x WI[m] + y WR[m],
14), with WR[m] = round(16384 cos(2 pi m / 16)) and WI[m] = round(-16384 sin(2 pi m / 16)).
m runs from 1 to 9.

The engine emits f[0], f[1], ..., f[15] in that order. Output position i holds frequency
bitrev4(i), the 4-bit reversal of i.

.. list-table:: Engine variants
   :header-rows: 1

   * - Engine and pass
     - Input
     - Output
   * - row, forward
     - a as given
     - re and im each sat(rnd(f, 3), -32768, 32767)
   * - row, inverse
     - imaginary parts negated
     - re = sat(rnd(f_re, 3)), im = sat(rnd(-f_im, 3)), both to signed 16
   * - column, forward
     - a as given
     - f unchanged, signed 21
   * - column, inverse
     - imaginary parts negated
     - re = f_re (the imaginary part is dropped)

The negations act on the widened value, so -(-32768) is +32768 inside the engine.

Data order in a tile
~~~~~~~~~~~~~~~~~~~~

In a forward pass, row-engine group r (0..15) is tile row r with the columns c in natural
order. Row output position j of group r is the row frequency k2 = bitrev4(j) and is written
to transpose address 16 k2 + r. Column-engine group g reads addresses 16 g + j for j = 0..15,
so the group is k2 and its input position is the tile row. Its output position j is the column
frequency k1 = bitrev4(j), and the bin is 16 k2 + k1. The forward bin order at the
accumulator is therefore 16 g + bitrev4(j).

In the inverse pass, row-engine group g reads q of bins 16 g + j for j = 0..15 in natural
order, so it transforms along k1 for a fixed k2. Its output position j is tile row
r = bitrev4(j) and is written to transpose address 16 r + g, the same address rule as the
forward pass. Column-engine group r reads addresses 16 r + j (k2 in natural order) and its
output position j is tile column c = bitrev4(j).

Merged samples therefore leave row by row, r = 0..15, and within a row in the column order
0, 8, 4, 12, 2, 10, 6, 14, 1, 9, 5, 13, 3, 11, 7, 15. The top puts each sample at its column.

Magnitude and weight
~~~~~~~~~~~~~~~~~~~~

For a forward column output X = (re, im):

- M = re\ :sup:`2` + im\ :sup:`2`. If M > 0, e is the index of its leading one (0..40) and m6
  the six bits below the leading one, zero-filled on the right when e < 6.
- L = 256 e + LOGT[m6], with LOGT[i] = round(256 log2(1 + (i + 0.5) / 64)) for i = 0..63
  (8 bits, at most 255).
- WL = (p L) >> 1. Since \|X\|\ :sup:`p` = M\ :sup:`p/2`, WL is log2 \|X\|\ :sup:`p` in 1/256
  units.
- ew = WL >> 8 and wm = EXPT[WL & 255], with EXPT[i] = round(32768 2\ :sup:`i/256`) for
  i = 0..255 (16 bits, 32768..65359).
- For p = 0 all bins have weight 1: wm = 32768 and ew = 0, whether M is 0 or not.
- For p > 0 and M = 0 the weight is 0 at the smallest exponent: wm = 0 and ew = 0.

The contribution is cre = rnd(re wm, 13), cim = rnd(im wm, 13), cw = wm << 12 and ce = ew.

Accumulator
~~~~~~~~~~~

F1 stores (cre, cim, cw, ce) as S_re, S_im, W and E. A later frame reads (S, W, E) and
aligns the smaller exponent to the larger, with the shift d limited to 31. >>> is an
arithmetic shift (floor) and >> a logical one.

.. list-table::
   :header-rows: 1

   * - Case
     - S' (real and imaginary)
     - W'
     - E'
   * - ce > E, d = ce - E
     - (S >>> d) + c
     - (W >> d) + cw
     - ce
   * - ce <= E, d = E - ce
     - S + (c >>> d)
     - W + (cw >> d)
     - E

With at most eight frames no sum overflows its width. In FN the new S' and W' go to the
divider and are not written back.

.. list-table:: Bank words
   :header-rows: 1

   * - Bank
     - Bits
     - Content
   * - sum (64 bits)
     - 26:0, 53:27, 61:54, 63:62
     - S_re, S_im, E, zero
   * - weight (32 bits)
     - 31:0
     - W
   * - sum or weight bank holding q
     - 31:0
     - {q_im[15:0], q_re[15:0]}

Divider
~~~~~~~

If W' = 0, q is 0. Otherwise:

- z is the index of the leading one of W' (27 to 31 in practice) and u = (W' << (31 - z)) >> 16,
  a 16-bit value from 2\ :sup:`15` to 2\ :sup:`16` - 1.
- y0 = RECT[(u >> 9) & 63], with RECT[i] = round(32768 x 128 / (64 + i + 0.5)) for i = 0..63
  (16 bits, at most 65028).
- One Newton step: y1 = min(rnd(y0 (2\ :sup:`32` - u y0), 31), 65535). y1 is about
  2\ :sup:`31` / u.
- With sh = z - 7, q = sat(rnd(S' y1, sh), -32767, 32767) when sh >= 1 and
  q = sat(S' y1 << (7 - z), -32767, 32767) otherwise, for the real and the imaginary sum
  alike. The clamp is symmetric.

The reciprocal is accurate to about 14 bits, and it is always slightly low.

Scaling
~~~~~~~

The rules above give unit gain from the windowed sample to the merged sample. The forward row
pass divides by 8, so X is the 2-D DFT of y divided by 8. The contribution over the weight is
X / 2\ :sup:`25`, and the divider multiplies by 2\ :sup:`23`, so q is X / 4 or the 2-D DFT of
y divided by 32. The unnormalized inverse transform multiplies by 256 and the inverse row pass
divides by 8, which gives y back.

The full-scale DC bin is the case that sets the widths. A flat tile at 16383 gives
X = 131068 at bin 0, and q of about 32766 sits just inside the 16-bit range.

With N identical frames the model returns the windowed tile with an error of at most 9 LSB
over 20,000 random tiles (samples uniform over 0 to 16383, N from 2 to 8 and p from 0 to 11),
with 1.4 LSB mean absolute error and 1.8 LSB rms; 1.1% of those tiles have an error above
7 LSB. Most of it is the rounding of the inverse row pass, which the column engine sums over
16 values. Over a stripe four tiles add, and the interior of the image comes back with an
error of at most 16 LSB over 300 random smooth stripes of 4 x 3 tiles (2.9 LSB mean absolute
error). These are the largest errors in those samples, from ``model/unit_gain.py`` at its
defaults (seed 1), not bounds for every input.

Inverse and merged sample
~~~~~~~~~~~~~~~~~~~~~~~~~

The inverse row engine's input for bin 16 g + j is q of that bin, conjugated in the engine.
The merged sample is sat(re, -32768, 32767) of the inverse column output.


Overlap-add
-----------

A stripe is tiled with a stride of 8 samples. Tile (t, g) covers stripe rows 8t to 8t + 15 and
columns 8g to 8g + 15, and its four quadrants fall on the blocks TL = (t, g), TR = (t, g + 1),
BL = (t + 1, g) and BR = (t + 1, g + 1). Block (b, j) covers stripe rows 8b to 8b + 7 and
columns 8j to 8j + 7.

Tiles arrive in raster order, so a block receives its contributions in the order BR, BL,
TR, TL. Each update is new = sat(old + sample, -32768, 32767), and the order matters because
of the saturation.

.. list-table::
   :header-rows: 1

   * - Quadrant
     - Old value
     - Result
   * - TL (t, g)
     - read if t >= 1 or g >= 1, else 0
     - final, not stored. Sent, clamped to 0..16383, if t >= 1 and g >= 1
   * - TR (t, g + 1)
     - read if t >= 1, else 0
     - stored
   * - BL (t + 1, g)
     - read if g >= 1, else 0
     - stored
   * - BR (t + 1, g + 1)
     - always 0 (the block's first contribution)
     - stored

The outer 8 columns and the first and last 8 rows of the stripe are covered by one tile only.
They are margin and are not sent, so a stripe of W x H tiles gives (W - 1) x (H - 1) blocks.

Line buffer slots
~~~~~~~~~~~~~~~~~

Each plane has one 256-word x 256-bit line buffer, which holds 64 slots of one 8 x 8 block
each. Block (b, j) lives in slot s = (j - b) mod 64, words 4s to 4s + 3. Word w of a slot holds
block rows 2w and 2w + 1, and sample (row, col) of the block sits at bits
16 (8 (row - 2w) + col) + 15 down to 16 (8 (row - 2w) + col).

The mapping keeps the band being finished (b = t) and the band being started (b = t + 1)
apart without a carry register. While tile (t, g) is processed the live blocks are (t, j) for
j >= g and (t + 1, j) for j <= g + 1. Two of them share a slot only when the column index
differs by exactly one across the bands:

- TL (t, g) and BR (t + 1, g + 1) of the same tile share a slot. The tile's rows 0 to 7 (all
  TL reads) come out before its rows 8 to 15 (all BR writes), so each TL word is read before
  the BR write to it.
- At W = 63 the margin blocks (t, 63) and (t + 1, 0) share a slot. Neither is ever sent.

At most W blocks that will be sent are pending at once, 63 at the widest stripe. The
reference model records which block owns each slot, and at each read of a block that will be
sent it checks that the block still owns its slot.


Egress
------

The packer turns the TL quadrants that are sent into blocks. Blocks leave in band order, b =
1 to H - 1 and within a band j = 1 to W - 1, each as 64 beats in raster order. Each beat holds
the four planes' samples at one position. The beat and TUSER format is in ``doc/interface.rst``.

The output side needs the width of the stripe it is emitting, which can differ from the
stripe being received. The top keeps a two-entry queue of W, pushed when a stripe opens and
popped after the last merged sample of a tile marked ``merged_last_tile``. Two entries are
enough, because a third stripe can only open after the second stripe's last tile has been
received, and by then the first stripe's last tile has left the partitions.

The egress FIFO has 16 entries of {data[63:0], first of block, tlast, tuser bits 0 and 1}.
Its pointers are Gray coded and cross through two-flop synchronizers. ``merged_ready`` to the
partitions is a register in the top. It is low when the overlap-add and egress path might not
be able to take four more merged samples.


Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Word
     - Size (um)
   * - transpose bank
     - ``fakeram7_256x32``
     - 2 per partition
     - {im, re}, 16 bits each
     - 8.36 x 42.0
   * - sum bank
     - ``fakeram_256x64``
     - 2 per partition
     - S_re, S_im, E, or q in bits 31:0
     - 16.72 x 42.0
   * - weight bank
     - ``fakeram7_256x32``
     - 2 per partition
     - W, or q
     - 8.36 x 42.0
   * - line buffer
     - ``fakeram7_256x256``
     - 4 at the top
     - 16 partial sums of 16 bits
     - 33.25 x 84.0

That is 24 macros in the partitions and 4 at the top. Each SRAM is used through a wrapper
module, which holds the read holding register and a clock gate that runs the SRAM's clock only
in cycles with a request, and asserts that the bank does not get a read and a write request
in one cycle. The SRAMs' Liberty views charge the clock pin's energy on every edge, enabled or
not, so the gate saves that energy in idle cycles. The kit's SRAM views are typical only, so all timing figures
through them are estimates and carry a 10% derate.


Floorplan
---------

Partition
~~~~~~~~~

The partition is a rectangle at 52% starting utilization, with standard cells and macros
counted over the core, and a height over width of about 1.45, which the height under the
top's notch bounds. It was sized from release 1.3's synthesized netlist, and that outline is
held from then on (``doc/floorplan.rst``, Held outline).

The placement follows the data flow from west to east:

- Each macro has its pins on one edge on M4, so macros are placed R0 (pins west) or MY
  (pins east) and are not rotated.
- The two transpose banks stand at the west edge, MY, with their pins facing the row and
  column engines.
- The four accumulator banks form a block at the east edge. The weight banks (MY) and the sum
  banks (R0) face each other across a channel of about 20 um that holds the accumulator's read
  cycle and its holding and tail registers. Pair 0 is in the north half and pair 1 in the south
  half.
- The magnitude pipeline sits between the column engine and that channel, with the divider
  beside it. The divider feeds the row engine across the partition, with pipeline registers
  placed along the way.
- Only M5 passes over the macros, and M5 runs vertically, so all nets of the accumulator
  channel leave by its north or south mouth. Keep-out halos and partial placement blockages
  at the channel mouths are part of the floorplan from the start.
- A soft-blocked area of a few hundred square microns beside the accumulator's write-back
  logic is kept for the alignment reject change.
- ``feed_*``, ``cfg_*``, the clock, the reset and scan pins are on the west edge and
  ``merged_*`` on the east edge.

Top
~~~

The top outline is a rectangle with a notch at its north-east corner around the ISP
statistics block, about 30% of the width by 35% of the height. Ingress and the clocks are on
the west edge and egress on the south edge.

- The four partitions form a 2 x 2 array with 12 um channels: plane 0 south-west, plane 1
  north-west, plane 2 south-east and plane 3 north-east. All four are placed R0.
- The ingress logic is a strip along the west edge.
- The four line buffers form a 2 x 2 block east of the array, under the notch. The left
  column is MY and the right R0, so that their pins face an overlap-add channel of about 24 um
  between them.
- The egress packer and FIFO sit at the south end of that channel, next to the egress pins.

The sizes are derived from the partition's synthesized area in ``doc/floorplan.rst`` (Top),
which gives them for the build that the README's figures come from. The height under the
notch must hold two line buffers and the egress logic, and that bounds the partition's aspect
ratio.

Power
~~~~~

Partitions use M1 to M5 and have their supply pins on M5 straps. The top adds M6 and M7
straps, which cross the partitions and join them and the line buffers. The top is fed from the
SoC grid at via points on its M7 straps on a 40 um grid, and those points are its power
sources for sign-off.

The static drop limit is 3% per rail in total. Since the drops of the two levels add, the
partition is held to 0.6% from its own pins and the top to 2.4% from its feed points. The
partition reads 0.57% and the top 2.33%, and ``doc/floorplan.rst`` gives the straps that reach
these figures. For the macros we count 2 mW per 256 x 32, 3 mW per 256 x 64 and 6 mW per
256 x 256.


Clocking and timing
-------------------

``clk_core`` enters on the west edge and is balanced to the top's own registers, the line
buffers' clock gates and the clock pins of the four partitions, each of which has its own
tree. ``clk_isp`` also enters on the west edge and runs only to the read side of the egress
FIFO and its reset synchronizer at the south end of the overlap-add channel.

The only crossings are the egress FIFO's Gray pointers and the reset indications between the
domains, all through two-flop synchronizers. These paths and the asynchronous reset pins are
bounded by a maximum delay of 0.85 ns in place of a false path. The exceptions and their
reasons are listed in ``doc/constraints.rst``.

Timing is closed at SS (0.63 V, 100 C) with 30 ps setup and 8 ps hold uncertainty and 5% OCV
on cells and nets, 10% on the SRAMs, at both grades. Hold is closed at FF. The grades differ in
the period of ``clk_core`` alone, and every other target, the port budgets of the top and the
scan shift rate among them, is the same for both. The budgets at 892 ps are derived in
``doc/constraints.rst``. The paths we expect to bind:

- The accumulator read cycle (SRAM clock to output, exponent compare, select register).
- The accumulator write-back cycle (aligning shift, add and write data into the SRAM with its
  hold buffers), which the first estimate finds the tighter of the two.
- The FFT twiddle multipliers and the divider's multipliers, pipelined from the start.
- The divider-to-row-engine path across the partition.
- The line buffer read-add-write at the top.

.. list-table:: Port budgets of the top (functional mode)
   :header-rows: 1

   * - Port
     - Clock
     - Budget
   * - ``ingress_tdata``, ``ingress_tvalid``, ``ingress_tlast``, ``ingress_tuser``
     - ``clk_core``
     - input delay 400 ps
   * - ``ingress_tready``
     - ``clk_core``
     - output delay 450 ps
   * - ``egress_tdata``, ``egress_tvalid``, ``egress_tlast``, ``egress_tuser``
     - ``clk_isp``
     - output delay 560 ps
   * - ``egress_tready``
     - ``clk_isp``
     - input delay 500 ps

Each partition port is registered next to its pin on both sides of the boundary, so a path
across it runs from a register in one level to a register in the other. Each side gets half of
the period less the top's wire, which we estimate at 100 ps. The resulting partition budgets
and the constraints that carry them are in ``doc/constraints.rst``.

SLVT cells stay at or below 25% of each level's cells.


Test
----

The flops are mux-D scan flops, in chains per clock domain. Each partition has four chains
and the top has four ``clk_core`` chains, which run through its own logic and then the same
chain index of ``u_plane0`` to ``u_plane3``, and one ``clk_isp`` chain. No chain ends on a
synchronizer's first stage, and the reset synchronizers are not on any chain. Clock gates
take ``scan_en`` on their test enable.


Alignment reject
----------------

A later revision uses the aligner's per-frame reject flag, which arrives on ``ingress_tuser``
bit 3 with a frame's first beat. The base revision carries it to each partition on
``feed_reject``, through the pin register and the feed buffer beside the frame start bit, and
does not read it.

In the later revision the flag is taken at frame start and carried with the pass tags to the
accumulator (three flops). It forces that frame's contribution to zero (c = 0, cw = 0) and its
exponent to the smallest code (ce = 0) before the compare. The write-back then returns the
stored sum, weight and exponent, and on the last frame the divider sees the stored sums. The
reference frame (frame 1) is never rejected, and a flag on it is ignored. The reference model
has this behaviour behind an option that is off for the base revision.


Tile size
---------

The tile size is one RTL parameter, ``merge_pkg::TILE``, and only 16 is supported. At a tile
size of 8 a pass is 64 cycles and the pipeline does not fit in two passes, so that size would
need a new schedule and a new review. The memory depths stay as listed.
