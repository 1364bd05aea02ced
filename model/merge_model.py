import math

TILE = 16
BINS = TILE * TILE
SAMPLE_MAX = (1 << 14) - 1


# TABLES

WINDOW = [round(65536 * math.sin(math.pi * (n + 0.5) / 16) ** 2) for n in range(16)]
TWIDDLE_RE = [round(16384 * math.cos(2 * math.pi * m / 16)) for m in range(16)]
TWIDDLE_IM = [round(-16384 * math.sin(2 * math.pi * m / 16)) for m in range(16)]
LOG_TABLE = [round(256 * math.log2(1 + (i + 0.5) / 64)) for i in range(64)]
EXP_TABLE = [round(32768 * 2 ** (i / 256)) for i in range(256)]
RECIP_TABLE = [round(32768 * 128 / (64 + i + 0.5)) for i in range(64)]


# ARITHMETIC HELPERS

def rnd(value, shift):
    """Round half up, then shift right arithmetically (shift >= 1)."""
    return (value + (1 << (shift - 1))) >> shift


def sat(value, low, high):
    return low if value < low else high if value > high else value


def bitrev4(i):
    return ((i & 1) << 3) | ((i & 2) << 1) | ((i & 4) >> 1) | ((i & 8) >> 3)


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


# WINDOW

def window_sample(s, r, c):
    t = rnd(s * WINDOW[c], 16)
    return rnd(t * WINDOW[r], 16)


# FFT ENGINE

def _twiddle(x, y, m):
    if m == 0:
        return x, y
    wr = TWIDDLE_RE[m]
    wi = TWIDDLE_IM[m]
    return rnd(x * wr - y * wi, 14), rnd(x * wi + y * wr, 14)


def _minus_j(x, y):
    return y, -x


def fft16(a, inverse=False, shift=0):
    """One 16-point pass of the row or column engine.

    a holds 16 (re, im) pairs in input order. The result is in output order,
    so position i holds frequency bitrev4(i). shift=3 is the row engine (round
    and saturate to 16 bits), shift=0 the column engine (full width).
    """
    if inverse:
        a = [(re, -im) for re, im in a]

    # stage A, span 8
    b = [None] * 16
    for n in range(8):
        b[n] = (a[n][0] + a[n + 8][0], a[n][1] + a[n + 8][1])
        b[n + 8] = (a[n][0] - a[n + 8][0], a[n][1] - a[n + 8][1])

    # stage B, span 4
    c = [None] * 16
    for h in (0, 8):
        for n in range(4):
            t = b[h + n + 4] if h == 0 else _minus_j(*b[h + n + 4])
            c[h + n] = (b[h + n][0] + t[0], b[h + n][1] + t[1])
            c[h + n + 4] = (b[h + n][0] - t[0], b[h + n][1] - t[1])

    # twiddle
    d = [None] * 16
    for p in range(16):
        k1 = p >> 3
        k2 = (p >> 2) & 1
        n3 = p & 3
        d[p] = _twiddle(c[p][0], c[p][1], n3 * (k1 + 2 * k2))

    # stage C, span 2
    e = [None] * 16
    for q in (0, 4, 8, 12):
        for n in range(2):
            e[q + n] = (d[q + n][0] + d[q + n + 2][0], d[q + n][1] + d[q + n + 2][1])
            e[q + n + 2] = (d[q + n][0] - d[q + n + 2][0], d[q + n][1] - d[q + n + 2][1])

    # stage D, span 1
    f = [None] * 16
    for q in range(0, 16, 2):
        t = e[q + 1] if (q & 2) == 0 else _minus_j(*e[q + 1])
        f[q] = (e[q][0] + t[0], e[q][1] + t[1])
        f[q + 1] = (e[q][0] - t[0], e[q][1] - t[1])

    if inverse:
        f = [(re, -im) for re, im in f]
    if shift:
        f = [(sat(rnd(re, shift), -32768, 32767), sat(rnd(im, shift), -32768, 32767))
             for re, im in f]
    return f


# MAGNITUDE AND WEIGHT

def magpow(re, im, p):
    """Weighted contribution (cre, cim, cw, ce) of one column engine bin."""
    m = re * re + im * im
    if p == 0:
        wm, ew = EXP_TABLE[0], 0
    elif m == 0:
        wm, ew = 0, 0
    else:
        e = m.bit_length() - 1
        if e < 6:
            m6 = (m << (6 - e)) & 63
        else:
            m6 = (m >> (e - 6)) & 63
        log_m = 256 * e + LOG_TABLE[m6]
        weight_log = (p * log_m) >> 1
        ew = weight_log >> 8
        wm = EXP_TABLE[weight_log & 255]
    return rnd(re * wm, 13), rnd(im * wm, 13), wm << 12, ew


# ACCUMULATOR

def accumulate(stored, contrib, reject=False):
    """New (s_re, s_im, w, e) of one bin; stored is None for the first frame.

    reject is the alignment reject of the later revision, off in the base.
    """
    c_re, c_im, c_w, c_e = contrib
    if reject:
        c_re, c_im, c_w, c_e = 0, 0, 0, 0
    if stored is None:
        return c_re, c_im, c_w, c_e
    s_re, s_im, w, e = stored
    if c_e > e:
        d = min(c_e - e, 31)
        return (s_re >> d) + c_re, (s_im >> d) + c_im, (w >> d) + c_w, c_e
    d = min(e - c_e, 31)
    return s_re + (c_re >> d), s_im + (c_im >> d), w + (c_w >> d), e


def sum_word(stored):
    """64-bit sum bank word of a stored bin."""
    s_re, s_im, _, e = stored
    return to_unsigned(s_re, 27) | (to_unsigned(s_im, 27) << 27) | (e << 54)


# DIVIDER

def reciprocal(w):
    """Normalized reciprocal y1 and leading-one index z of a nonzero weight total."""
    z = w.bit_length() - 1
    u = (w << (31 - z)) >> 16
    y0 = RECIP_TABLE[(u >> 9) & 63]
    error = (1 << 32) - u * y0
    return min(rnd(y0 * error, 31), 65535), z


def divide(s_re, s_im, w):
    if w == 0:
        return 0, 0
    y1, z = reciprocal(w)
    shift = z - 7

    def scale(s):
        value = s * y1
        value = rnd(value, shift) if shift >= 1 else value << -shift
        return sat(value, -32767, 32767)

    return scale(s_re), scale(s_im)


def q_word(q_re, q_im):
    return to_unsigned(q_re, 16) | (to_unsigned(q_im, 16) << 16)


# TILE PASSES

# Column engine output position 16 g + j carries bin 16 g + bitrev4(j).
FORWARD_BIN_ORDER = [16 * g + bitrev4(j) for g in range(16) for j in range(16)]

# Merged output position 16 r + j carries tile row r, column bitrev4(j).
MERGED_ORDER = [(r, bitrev4(j)) for r in range(16) for j in range(16)]


def forward_spectrum(tile):
    """Column engine output X of one frame, as a list indexed by bin (16 k2 + k1)."""
    transpose = [None] * BINS
    for r in range(16):
        row = [(window_sample(tile[r][c], r, c), 0) for c in range(16)]
        out = fft16(row, shift=3)
        for j in range(16):
            transpose[16 * bitrev4(j) + r] = out[j]

    spectrum = [None] * BINS
    for g in range(16):
        out = fft16(transpose[16 * g:16 * g + 16])
        for j in range(16):
            spectrum[16 * g + bitrev4(j)] = out[j]
    return spectrum


def inverse_tile(q):
    """Merged 16 x 16 tile from q, a list of (q_re, q_im) indexed by bin."""
    transpose = [None] * BINS
    for g in range(16):
        out = fft16(q[16 * g:16 * g + 16], inverse=True, shift=3)
        for j in range(16):
            transpose[16 * bitrev4(j) + g] = out[j]

    tile = [[0] * 16 for _ in range(16)]
    for r in range(16):
        out = fft16(transpose[16 * r:16 * r + 16], inverse=True)
        for j in range(16):
            tile[r][bitrev4(j)] = sat(out[j][0], -32768, 32767)
    return tile


def merge_q(frames, p, rejects=None):
    """Merged spectrum q of a burst, indexed by bin."""
    stored = [None] * BINS
    for k, frame in enumerate(frames):
        reject = bool(rejects and k > 0 and rejects[k])
        spectrum = forward_spectrum(frame)
        for b in range(BINS):
            stored[b] = accumulate(stored[b], magpow(*spectrum[b], p), reject)
    return [divide(s_re, s_im, w) for s_re, s_im, w, _ in stored]


def merge_tile(frames, p, rejects=None):
    """Merged tile (16 rows of 16 signed samples) of N frames of one plane.

    rejects optionally gives the alignment reject of each frame for the later
    revision. The reference frame (index 0) is never rejected.
    """
    return inverse_tile(merge_q(frames, p, rejects))


# INGRESS BEATS

TUSER_TILE_START = 1
TUSER_FRAME_START = 2
TUSER_CONFIG = 4
TUSER_REJECT = 8

EGRESS_STRIPE_START = 1
EGRESS_BAND_START = 2
EGRESS_FILLER = 4

END_MARKER = (1 << 72) - 1


def config_beat(frames, power, width=None, height=None):
    """Configuration beat (tdata, tlast, tuser); a width makes it a stripe start."""
    data = ((frames - 1) & 7) | ((power & 15) << 4)
    if width is not None:
        data |= ((width & 63) << 8) | (1 << 15) | ((height & 255) << 16)
    return data, 1, TUSER_CONFIG


def tile_beats(planes, rejects=None):
    """Ingress beats of one tile; planes[p][k] is frame k of plane p (16 x 16)."""
    beats = []
    for k in range(len(planes[0])):
        for r in range(16):
            for c in range(16):
                data = 0
                for plane in range(4):
                    data |= (planes[plane][k][r][c] & 0xFFFF) << (16 * plane)
                user = 0
                if r == 0 and c == 0:
                    user |= TUSER_FRAME_START
                    if k == 0:
                        user |= TUSER_TILE_START
                    if rejects and rejects[k]:
                        user |= TUSER_REJECT
                last = 1 if r == 15 and c == 15 else 0
                beats.append((data, last, user))
    return beats


def write_mem(path, beats, kind):
    """Beats as a $readmemh file: 72-bit words, then an all-ones end marker."""
    user_bits = {"ingress": 4, "egress": 3}[kind]
    with open(path, "w") as out:
        for data, last, user in beats:
            if data >> 64 or last >> 1 or user >> user_bits:
                raise ValueError("beat field out of range: %r" % ((data, last, user),))
            out.write("%018X\n" % (data | (last << 64) | (user << 65)))
        out.write("%018X\n" % END_MARKER)


def read_mem(path):
    beats = []
    with open(path) as lines:
        for line in lines:
            word = int(line.strip(), 16)
            if word == END_MARKER:
                break
            beats.append((word & ((1 << 64) - 1), (word >> 64) & 1, word >> 65))
    return beats


# STREAM LEVEL

class Engine:
    """Expected egress of the whole engine for a stream of ingress beats.

    Blocks are produced as soon as a tile is complete, so the egress list runs
    ahead of the hardware. feed and merged record what crosses the partition
    boundary. A reset of one domain alone leaves a cut mark in the egress list.
    """

    def __init__(self, eco=False):
        self.eco = eco
        self.beats = []
        self.cuts = []
        self.feed = []
        self.merged = [[] for _ in range(4)]
        self.line_buffer = [[[0] * 64 for _ in range(64)] for _ in range(4)]
        self.slot_owner = [[None] * 64 for _ in range(4)]
        self._reset_core_state()

    # RESETS

    def _reset_core_state(self):
        self.frames_m1 = 1
        self.power = 0
        self.stripe_open = False
        self.width = 0
        self.height = 0
        self.tile_row = 0
        self.tile_col = 0
        self.in_tile = False

    def reset_core(self):
        self._reset_core_state()
        self.cuts.append(("core", len(self.beats)))

    def reset_isp(self):
        self.cuts.append(("isp", len(self.beats)))

    # INGRESS

    def push_ingress(self, tdata, tlast, tuser):
        if tuser & TUSER_CONFIG:
            self._configure(tdata)
            return
        if not self.stripe_open:
            return
        if not self.in_tile:
            if not tuser & TUSER_TILE_START:
                return
            self._start_tile()

        frame, position = divmod(self.tile_beat, BINS)
        row, col = divmod(position, 16)
        frame_start = position == 0
        reject = bool(frame_start and tuser & TUSER_REJECT)
        if reject and frame > 0:
            self.tile_rejects[frame] = True
        samples = [(tdata >> (16 * plane)) & SAMPLE_MAX for plane in range(4)]
        for plane in range(4):
            self.tile_frames[plane][frame][row][col] = samples[plane]
        self.feed.append((samples, int(self.tile_beat == 0), int(frame_start),
                          int(self.tile_beat == 0 and self.tile_last), int(reject),
                          self.tile_n - 1, self.tile_power))

        self.tile_beat += 1
        if self.tile_beat == self.tile_n * BINS:
            self._finish_tile()

    def _configure(self, data):
        frames_m1 = data & 7
        power = (data >> 4) & 15
        width = (data >> 8) & 63
        stripe_start = (data >> 15) & 1
        height = (data >> 16) & 255
        if frames_m1 == 0 or power > 11:
            return
        if stripe_start:
            if self.stripe_open or not 2 <= width <= 63 or height < 2:
                return
            self.stripe_open = True
            self.width = width
            self.height = height
            self.tile_row = 0
            self.tile_col = 0
        self.frames_m1 = frames_m1
        self.power = power

    def _start_tile(self):
        self.in_tile = True
        self.tile_beat = 0
        self.tile_n = self.frames_m1 + 1
        self.tile_power = self.power
        self.tile_last = (self.tile_row == self.height - 1
                          and self.tile_col == self.width - 1)
        self.tile_frames = [[[[0] * 16 for _ in range(16)] for _ in range(self.tile_n)]
                            for _ in range(4)]
        self.tile_rejects = [False] * self.tile_n

    def _finish_tile(self):
        self.in_tile = False
        t, g = self.tile_row, self.tile_col
        rejects = self.tile_rejects if self.eco else None
        tiles = [merge_tile(self.tile_frames[plane], self.tile_power, rejects)
                 for plane in range(4)]
        for plane in range(4):
            for r, c in MERGED_ORDER:
                first = int(r == 0 and c == 0)
                self.merged[plane].append((tiles[plane][r][c], first, int(self.tile_last)))
        self._overlap_add(tiles, t, g)

        self.tile_col += 1
        if self.tile_col == self.width:
            self.tile_col = 0
            self.tile_row += 1
            if self.tile_row == self.height:
                self.stripe_open = False

    # OVERLAP-ADD

    def _slot(self, band, group):
        return (group - band) % 64

    def _read(self, plane, block):
        slot = self._slot(*block)
        band, group = block
        sent = 1 <= band < self.height and 1 <= group < self.width
        if sent and self.slot_owner[plane][slot] != block:
            raise AssertionError("line buffer slot %d holds %r, not %r"
                                 % (slot, self.slot_owner[plane][slot], block))
        return self.line_buffer[plane][slot]

    def _write(self, plane, block, values):
        slot = self._slot(*block)
        self.line_buffer[plane][slot] = values
        self.slot_owner[plane][slot] = block

    def _overlap_add(self, tiles, t, g):
        final = []
        for plane in range(4):
            quadrant = [[[tiles[plane][8 * qr + r][8 * qc + c] for r in range(8) for c in range(8)]
                         for qc in range(2)] for qr in range(2)]

            # top left: last contribution, never stored
            if t >= 1 or g >= 1:
                old = self._read(plane, (t, g))
            else:
                old = [0] * 64
            final.append([sat(o + s, -32768, 32767) for o, s in zip(old, quadrant[0][0])])

            # top right, bottom left, bottom right
            for block, values, read in (((t, g + 1), quadrant[0][1], t >= 1),
                                        ((t + 1, g), quadrant[1][0], g >= 1),
                                        ((t + 1, g + 1), quadrant[1][1], False)):
                old = self._read(plane, block) if read else [0] * 64
                self._write(plane, block, [sat(o + s, -32768, 32767)
                                           for o, s in zip(old, values)])

        if t >= 1 and g >= 1:
            self._send_block(final, t, g)

    def _send_block(self, final, band, group):
        for i in range(64):
            data = 0
            for plane in range(4):
                data |= sat(final[plane][i], 0, SAMPLE_MAX) << (16 * plane)
            user = 0
            if i == 0 and group == 1:
                user |= EGRESS_BAND_START
                if band == 1:
                    user |= EGRESS_STRIPE_START
            self.beats.append((data, int(i == 63), user))

    # EGRESS

    def egress(self):
        return list(self.beats)

    def check_egress(self, received):
        """Raise AssertionError unless received is a legal egress for the cut marks.

        Up to a core cut the ISP gets a prefix of the expected beats, and a cut
        block is completed by filler. An ISP cut lets the stream stop anywhere
        and resume at any later block start before the next mark.
        """
        expected = self.beats
        marks = self.cuts + [("end", len(expected))]
        position = 0
        index = 0

        for number, (kind, mark) in enumerate(marks):
            while (index < len(received) and position < mark
                   and received[index] == expected[position]):
                index += 1
                position += 1

            if kind == "end":
                if index < len(received):
                    raise AssertionError("egress beat %d is %r, expected %r"
                                         % (index, received[index],
                                            expected[position] if position < mark else None))
                if position < mark:
                    raise AssertionError("egress stopped after %d of %d expected beats"
                                         % (position, mark))
                return

            if kind == "core":
                if position % 64 and index < len(received):
                    for beat in range(position % 64, 64):
                        filler = (0, int(beat == 63), EGRESS_FILLER)
                        if index >= len(received) or received[index] != filler:
                            raise AssertionError("egress beat %d should be filler %r"
                                                 % (index, filler))
                        index += 1
                position = mark
                continue

            next_mark = marks[number + 1][1]
            position = self._resume(received, index, position, next_mark)

    def _resume(self, received, index, position, limit):
        start = position + (-position) % 64
        while start < limit:
            count = min(64, len(received) - index)
            if received[index:index + count] == self.beats[start:start + count]:
                return start
            start += 64
        return limit
