"""Inter-prediction reference model"""

from dataclasses import dataclass, replace, field

# Register addresses
CTRL = 0x000
STATUS = 0x004
PIC_SIZE = 0x008
PIC_TYPE = 0x00C
STRIDE = 0x010
LCU_STRIDE = 0x014
REFMAP = 0x01C
COL_BASE = 0x020
LUMA_BASE = 0x040
CHROMA_BASE = 0x060
RECIP = 0x080
DIST = 0x0A0

CONFIG_REGISTERS = (
    [PIC_SIZE, PIC_TYPE, STRIDE, LCU_STRIDE, REFMAP, COL_BASE, COL_BASE + 4]
    + [LUMA_BASE + 4 * i for i in range(8)]
    + [CHROMA_BASE + 4 * i for i in range(8)]
    + [RECIP + 4 * n for n in range(8)]
    + [DIST + 4 * n for n in range(8)]
)

# PU modes
INTRA = 0
FORWARD = 1
BACKWARD = 2
BI = 3
SYMMETRIC = 4
DUAL = 5
SKIP = 6

MODE_NAMES = ("intra", "forward", "backward", "bi", "symmetric", "dual", "skip")

# Interpolation filters by fractional position (AVS2 video, GB/T 33475.2: luma and chroma sample interpolation)
LUMA_TAPS = {
    1: (-1, 4, -10, 57, 19, -7, 3, -1),
    2: (-1, 4, -11, 40, 40, -11, 4, -1),
    3: (-1, 3, -7, 19, 57, -10, 4, -1),
}

CHROMA_TAPS = {
    1: (-4, 62, 6, 0),
    2: (-6, 56, 15, -1),
    3: (-5, 47, 25, -3),
    4: (-4, 36, 36, -4),
    5: (-3, 25, 47, -5),
    6: (-1, 15, 56, -6),
    7: (0, 6, 62, -4),
}


def clip16(value):
    return max(-32768, min(32767, value))


def sign(value):
    return -1 if value < 0 else 1


def clip10(value):
    return max(0, min(1023, value))


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def reciprocals(dist):
    return [[16384 // d if d else 0 for d in row] for row in dist]


def col_entry(mvx, mvy, col_recip, valid=1):
    return (mvx & 0xFFFF) | (mvy & 0xFFFF) << 16 | (col_recip & 0x7FFF) << 32 | (valid & 1) << 47


def hash16(address):
    return ((((address >> 1) & 0xFFFFFFFF) * 0x9E3779B1) & 0xFFFFFFFF) >> 16


class Memory:
    """Hashed memory with the collocated field placed at col_base."""

    def __init__(self, col_base=0, col_entries=()):
        self.col_base = col_base
        self.col_entries = list(col_entries)

    def read16(self, address):
        offset = address - self.col_base
        if 0 <= offset < 8 * len(self.col_entries):
            entry = self.col_entries[offset >> 3]
            return (entry >> (16 * ((offset >> 1) & 3))) & 0xFFFF
        return hash16(address)

    def read64(self, address):
        return sum(self.read16(address + 2 * i) << (16 * i) for i in range(4))


@dataclass
class Config:
    width: int = 128
    height: int = 64
    b_picture: int = 0
    luma_stride: int = 8
    chroma_stride: int = 16
    lcu_stride: int = 2
    dist: list = field(default_factory=lambda: [[1, 2, 3, 4], [1, 2, 3, 4]])
    refmap: list = field(default_factory=lambda: [[0, 1, 2, 3], [0, 1, 2, 3]])
    col_base: int = 0
    luma_base: list = field(default_factory=lambda: [0] * 4)
    chroma_base: list = field(default_factory=lambda: [0] * 4)
    recip: list = None

    def __post_init__(self):
        if self.recip is None:
            self.recip = reciprocals(self.dist)

    @classmethod
    def from_registers(cls, registers):
        size = registers[PIC_SIZE]
        stride = registers[STRIDE]
        refmap = registers[REFMAP]

        def wide(address):
            return registers[address] | (registers[address + 4] & 0xFF) << 32

        return cls(
            width=size & 0x1FFF,
            height=(size >> 16) & 0x1FFF,
            b_picture=registers[PIC_TYPE] & 1,
            luma_stride=stride & 0x1FF,
            chroma_stride=(stride >> 16) & 0x1FF,
            lcu_stride=registers[LCU_STRIDE] & 0x3F,
            dist=[[registers[DIST + 4 * (4 * lst + i)] & 0x1FF for i in range(4)] for lst in range(2)],
            refmap=[[(refmap >> (8 * lst + 2 * i)) & 3 for i in range(4)] for lst in range(2)],
            col_base=wide(COL_BASE),
            luma_base=[wide(LUMA_BASE + 8 * b) for b in range(4)],
            chroma_base=[wide(CHROMA_BASE + 8 * b) for b in range(4)],
            recip=[[registers[RECIP + 4 * (4 * lst + i)] & 0x7FFF for i in range(4)] for lst in range(2)],
        )

    def registers(self):
        values = {
            PIC_SIZE: self.width | self.height << 16,
            PIC_TYPE: self.b_picture,
            STRIDE: self.luma_stride | self.chroma_stride << 16,
            LCU_STRIDE: self.lcu_stride,
            REFMAP: sum(self.refmap[lst][i] << (8 * lst + 2 * i) for lst in range(2) for i in range(4)),
            COL_BASE: self.col_base & 0xFFFFFFFF,
            COL_BASE + 4: self.col_base >> 32,
        }
        for b in range(4):
            values[LUMA_BASE + 8 * b] = self.luma_base[b] & 0xFFFFFFFF
            values[LUMA_BASE + 8 * b + 4] = self.luma_base[b] >> 32
            values[CHROMA_BASE + 8 * b] = self.chroma_base[b] & 0xFFFFFFFF
            values[CHROMA_BASE + 8 * b + 4] = self.chroma_base[b] >> 32
        for lst in range(2):
            for i in range(4):
                values[RECIP + 4 * (4 * lst + i)] = self.recip[lst][i]
                values[DIST + 4 * (4 * lst + i)] = self.dist[lst][i]
        return values


@dataclass
class Pu:
    x8: int
    y8: int
    wlog: int
    hlog: int
    mode: int
    ref0: int = 0
    ref1: int = 0
    pic_start: int = 0
    pic_end: int = 0
    mvd0: tuple = (0, 0)
    mvd1: tuple = (0, 0)

    @property
    def w8(self):
        return 1 << self.wlog

    @property
    def h8(self):
        return 1 << self.hlog

    @classmethod
    def unpack(cls, word):
        return cls(
            x8=word & 0x1FF,
            y8=(word >> 9) & 0x1FF,
            wlog=(word >> 18) & 3,
            hlog=(word >> 20) & 3,
            mode=(word >> 22) & 7,
            ref0=(word >> 25) & 3,
            ref1=(word >> 27) & 3,
            pic_start=(word >> 29) & 1,
            pic_end=(word >> 30) & 1,
            mvd0=(signed16(word >> 32), signed16(word >> 48)),
            mvd1=(signed16(word >> 64), signed16(word >> 80)),
        )

    def pack(self):
        return (
            self.x8
            | self.y8 << 9
            | self.wlog << 18
            | self.hlog << 20
            | self.mode << 22
            | self.ref0 << 25
            | self.ref1 << 27
            | self.pic_start << 29
            | self.pic_end << 30
            | (self.mvd0[0] & 0xFFFF) << 32
            | (self.mvd0[1] & 0xFFFF) << 48
            | (self.mvd1[0] & 0xFFFF) << 64
            | (self.mvd1[1] & 0xFFFF) << 80
        )


@dataclass(frozen=True)
class Hypothesis:
    lst: int
    ref: int
    mvx: int
    mvy: int


def factor(t, r):
    return t * r


def scale(m, f):
    return clip16(sign(m) * ((abs(m) * f + 8192) >> 14))


def scale_vector(mv, f):
    return (scale(mv[0], f), scale(mv[1], f))


def rescale(m, f):
    return (m * f + 8192) >> 14


def temporal(m, t, r):
    return sign(m) * ((r * (1 + abs(m) * t) - 1) >> 14)


def half(u, v):
    total = u + v
    return total // 2 if total >= 0 else -(-total // 2)


def predict_component(a, b, c):
    """One component of the predictor from the values of A, B and C."""
    if (a < 0 < b and c > 0) or (a > 0 > b and c < 0):
        return half(b, c)
    if (b < 0 < a and c > 0) or (b > 0 > a and c < 0):
        return half(c, a)
    if (c < 0 < a and b > 0) or (c > 0 > a and b < 0):
        return half(a, b)
    ab = abs(a - b)
    bc = abs(b - c)
    ca = abs(c - a)
    least = min(ab, bc, ca)
    if least == ab:
        return half(a, b)
    if least == bc:
        return half(b, c)
    return half(c, a)


def pack_vector_word(hyp, pu, last, intra=False, index=0):
    return (
        (hyp.mvx & 0xFFFF)
        | (hyp.mvy & 0xFFFF) << 16
        | hyp.ref << 32
        | hyp.lst << 34
        | int(last) << 35
        | int(intra) << 36
        | index << 37
        | pu.x8 << 38
        | pu.y8 << 47
        | pu.wlog << 56
        | pu.hlog << 58
    )


def pack_beat(samples):
    return sum((s & 0x3FF) << (16 * k) for k, s in enumerate(samples))


def output_order(width, height):
    """Sample coordinates of each beat of a PU: (plane, x, y) with plane 0 luma, 1 Cb, 2 Cr."""
    beats = []
    for uy in range(0, height, 32):
        for ux in range(0, width, 32):
            unit_w = min(32, width - ux)
            unit_h = min(32, height - uy)
            for ty in range(0, unit_h, 16):
                for tx in range(0, unit_w, 16):
                    x0 = ux + tx
                    y0 = uy + ty
                    tile_w = min(16, unit_w - tx)
                    tile_h = min(16, unit_h - ty)

                    # luma strips of four columns, two rows per beat
                    for strip in range(tile_w // 4):
                        for row in range(0, tile_h, 2):
                            beats.append(
                                [(0, x0 + 4 * strip + i, y0 + row) for i in range(4)]
                                + [(0, x0 + 4 * strip + i, y0 + row + 1) for i in range(4)]
                            )

                    # chroma rows of four interleaved pairs
                    for row in range(tile_h // 2):
                        for pair in range(0, tile_w // 2, 4):
                            beat = []
                            for i in range(4):
                                cx = x0 // 2 + pair + i
                                cy = y0 // 2 + row
                                beat += [(1, cx, cy), (2, cx, cy)]
                            beats.append(beat)
    return beats


class Picture:
    """Motion field and prediction of one picture."""

    def __init__(self, config, memory):
        self.config = config
        self.memory = memory
        self.cols = config.width // 8
        self.rows = config.height // 8
        self.decoded = set()
        self.motion = {}

    # Look up neighbors
    def inside(self, x8, y8):
        return 0 <= x8 < self.cols and 0 <= y8 < self.rows

    def neighbors(self, pu):
        """Motion of A, B and C (or D), None where unavailable."""
        a = (pu.x8 - 1, pu.y8)
        b = (pu.x8, pu.y8 - 1)
        c = (pu.x8 + pu.w8, pu.y8 - 1)
        d = (pu.x8 - 1, pu.y8 - 1)
        if not (self.inside(*c) and c in self.decoded):
            c = d
        return [self.motion.get(n, (None, None)) if self.inside(*n) else None for n in (a, b, c)]

    def predictor(self, pu, lst, ref, split=True):
        """MVP(lst, ref); split applies the rule of the two halves of a rectangular PU."""
        cfg = self.config
        target = cfg.dist[lst][ref]
        refs = []
        values = []
        for entry in self.neighbors(pu):
            motion = entry[lst] if entry is not None else None
            if motion is None:
                refs.append(None)
                values.append((0, 0))
                continue
            q, mvx, mvy = motion
            refs.append(q)

            # Scale a neighbor on index ref too. The standard does, and t * (16384 / t) can fall short of 16384.
            values.append(scale_vector((mvx, mvy), factor(target, cfg.recip[lst][q])))

        # take a single candidate as it is
        present = [k for k in range(3) if refs[k] is not None]
        if len(present) == 1:
            return values[present[0]]

        # Take one neighbor alone in a half of a rectangular PU. The quadtree places the first half
        # of a split CU at a multiple of twice its width (or height).
        if split and pu.w8 < pu.h8:
            chosen = 0 if pu.x8 % (2 * pu.w8) == 0 else 2
            if refs[chosen] == ref:
                return values[chosen]
        if split and pu.w8 > pu.h8:
            chosen = 1 if pu.y8 % (2 * pu.h8) == 0 else 0
            if refs[chosen] == ref:
                return values[chosen]

        a, b, c = values
        return tuple(predict_component(a[i], b[i], c[i]) for i in range(2))

    def collocated(self, pu):
        x = pu.x8 * 8
        y = pu.y8 * 8
        lcu = (y >> 6) * self.config.lcu_stride + (x >> 6)
        index = ((y & 63) >> 4) * 4 + ((x & 63) >> 4)
        entry = self.memory.read64(self.config.col_base + lcu * 128 + index * 8)
        valid = (entry >> 47) & 1
        return valid, (signed16(entry), signed16(entry >> 16)), (entry >> 32) & 0x7FFF

    # Derive vectors (AVS2 video, GB/T 33475.2: motion vector prediction, temporal direct and symmetric modes)
    def derive(self, pu, fallback=None):
        """Hypotheses of a PU, and the motion field update; fallback gives a quarter its PU's spatial predictors."""
        cfg = self.config

        def add(mvp, mvd):
            return (clip16(mvp[0] + mvd[0]), clip16(mvp[1] + mvd[1]))

        hyps = []
        if pu.mode == FORWARD:
            mv0 = add(self.predictor(pu, 0, pu.ref0), pu.mvd0)
            hyps = [Hypothesis(0, pu.ref0, *mv0)]
            entry = ((pu.ref0, *mv0), None)
        elif pu.mode == BACKWARD:
            mv0 = add(self.predictor(pu, 1, pu.ref0), pu.mvd0)
            hyps = [Hypothesis(1, pu.ref0, *mv0)]
            entry = (None, (pu.ref0, *mv0))
        elif pu.mode == BI:
            mv0 = add(self.predictor(pu, 0, pu.ref0), pu.mvd0)
            mv1 = add(self.predictor(pu, 1, pu.ref1), pu.mvd1)
            hyps = [Hypothesis(0, pu.ref0, *mv0), Hypothesis(1, pu.ref1, *mv1)]
            entry = ((pu.ref0, *mv0), (pu.ref1, *mv1))
        elif pu.mode == SYMMETRIC:
            mv0 = add(self.predictor(pu, 0, pu.ref0), pu.mvd0)
            f = factor(cfg.dist[1][0], cfg.recip[0][pu.ref0])
            mv1 = tuple(clip16(-rescale(v, f)) for v in mv0)
            hyps = [Hypothesis(0, pu.ref0, *mv0), Hypothesis(1, 0, *mv1)]
            entry = ((pu.ref0, *mv0), (0, *mv1))
        elif pu.mode == DUAL:
            mv0 = add(self.predictor(pu, 0, pu.ref0), pu.mvd0)
            f = factor(cfg.dist[0][pu.ref1], cfg.recip[0][pu.ref0])
            mv1 = tuple(clip16(rescale(v, f)) for v in mv0)
            hyps = [Hypothesis(0, pu.ref0, *mv0), Hypothesis(0, pu.ref1, *mv1)]
            entry = ((pu.ref0, *mv0), None)
        elif pu.mode == SKIP and not cfg.b_picture:
            valid, mvc, col_recip = self.collocated(pu)
            if valid:
                f = factor(cfg.dist[0][0], col_recip)
                mv0 = tuple(clip16(rescale(v, f)) for v in mvc)
            else:
                mv0 = (0, 0)
            hyps = [Hypothesis(0, 0, *mv0)]
            entry = ((0, *mv0), None)
        elif pu.mode == SKIP:
            valid, mvc, col_recip = self.collocated(pu)
            if valid:
                mv0 = tuple(clip16(temporal(v, cfg.dist[0][0], col_recip)) for v in mvc)
                mv1 = tuple(clip16(-temporal(v, cfg.dist[1][0], col_recip)) for v in mvc)
            elif fallback is not None:
                mv0, mv1 = fallback
            else:
                mv0 = self.predictor(pu, 0, 0, split=False)
                mv1 = self.predictor(pu, 1, 0, split=False)
            hyps = [Hypothesis(0, 0, *mv0), Hypothesis(1, 0, *mv1)]
            entry = ((0, *mv0), (0, *mv1))
        else:
            entry = (None, None)

        for y8 in range(pu.y8, pu.y8 + pu.h8):
            for x8 in range(pu.x8, pu.x8 + pu.w8):
                self.motion[(x8, y8)] = entry
                self.decoded.add((x8, y8))
        return hyps

    # Read clamped reference samples
    def luma_window(self, buffer, x0, y0, width, height):
        cfg = self.config
        base = cfg.luma_base[buffer]
        rows = []
        for y in range(y0, y0 + height):
            cy = max(0, min(cfg.height - 1, y))
            row_base = base + (cy >> 2) * cfg.luma_stride * 128 + (cy & 3) * 32
            row = []
            for x in range(x0, x0 + width):
                cx = max(0, min(cfg.width - 1, x))
                row.append(self.memory.read16(row_base + (cx >> 4) * 128 + (cx & 15) * 2) & 0x3FF)
            rows.append(row)
        return rows

    def chroma_window(self, buffer, component, x0, y0, width, height):
        cfg = self.config
        base = cfg.chroma_base[buffer] + 2 * component
        rows = []
        for y in range(y0, y0 + height):
            cy = max(0, min(cfg.height // 2 - 1, y))
            row_base = base + (cy >> 2) * cfg.chroma_stride * 64 + (cy & 3) * 16
            row = []
            for x in range(x0, x0 + width):
                cx = max(0, min(cfg.width // 2 - 1, x))
                row.append(self.memory.read16(row_base + (cx >> 2) * 64 + (cx & 3) * 4) & 0x3FF)
            rows.append(row)
        return rows

    # Interpolate
    @staticmethod
    def interpolate(window, width, height, fx, fy, taps, before):
        """Two-pass filter on a window that starts `before` samples ahead of the block."""
        if fx:
            coefficients = taps[fx]
            rounding = 2 if fy else 0
            horizontal = [
                [(sum(c * row[x + k] for k, c in enumerate(coefficients)) + rounding) >> 2 for x in range(width)]
                for row in window
            ]
        else:
            horizontal = [[row[x + before] << 4 for x in range(width)] for row in window]
        if not fy:
            return horizontal[before:before + height]
        coefficients = taps[fy]
        return [
            [clip16(sum(c * horizontal[y + k][x] for k, c in enumerate(coefficients)) >> 6) for x in range(width)]
            for y in range(height)
        ]

    def predict_luma(self, buffer, x0, y0, width, height, mvx, mvy):
        ix = x0 + (mvx >> 2)
        iy = y0 + (mvy >> 2)
        window = self.luma_window(buffer, ix - 3, iy - 3, width + 7, height + 7)
        return self.interpolate(window, width, height, mvx & 3, mvy & 3, LUMA_TAPS, 3)

    def predict_chroma(self, buffer, component, x0, y0, width, height, mvx, mvy):
        ix = x0 + (mvx >> 3)
        iy = y0 + (mvy >> 3)
        window = self.chroma_window(buffer, component, ix - 1, iy - 1, width + 3, height + 3)
        return self.interpolate(window, width, height, mvx & 7, mvy & 7, CHROMA_TAPS, 1)

    def predict(self, pu, hyps):
        """Final luma, Cb and Cr samples of an inter PU."""
        x0 = pu.x8 * 8
        y0 = pu.y8 * 8
        width = pu.w8 * 8
        height = pu.h8 * 8
        planes = []
        for hyp in hyps:
            buffer = self.config.refmap[hyp.lst][hyp.ref]
            planes.append((
                self.predict_luma(buffer, x0, y0, width, height, hyp.mvx, hyp.mvy),
                self.predict_chroma(buffer, 0, x0 // 2, y0 // 2, width // 2, height // 2, hyp.mvx, hyp.mvy),
                self.predict_chroma(buffer, 1, x0 // 2, y0 // 2, width // 2, height // 2, hyp.mvx, hyp.mvy),
            ))
        samples = [[[[clip10((p + 8) >> 4) for p in row] for row in plane] for plane in hyp] for hyp in planes]
        if len(samples) == 1:
            return samples[0]
        return [
            [[(s0 + s1 + 1) >> 1 for s0, s1 in zip(row0, row1)] for row0, row1 in zip(plane0, plane1)]
            for plane0, plane1 in zip(*samples)
        ]

    # Decode one PU
    def decode(self, pu):
        # Derive a skip or direct PU above 16x16 as four quarters, each from its own collocated block
        if pu.mode == SKIP and pu.wlog == pu.hlog and pu.wlog >= 2:
            fallback = None
            if self.config.b_picture:
                fallback = (self.predictor(pu, 0, 0, split=False), self.predictor(pu, 1, 0, split=False))
            words = []
            beats = []
            for dy in (0, pu.h8 // 2):
                for dx in (0, pu.w8 // 2):
                    quarter = replace(pu, x8=pu.x8 + dx, y8=pu.y8 + dy, wlog=pu.wlog - 1, hlog=pu.hlog - 1)
                    quarter_words, quarter_beats = self.decode_one(quarter, fallback)
                    words += quarter_words
                    beats += quarter_beats
            return words, beats
        return self.decode_one(pu)

    def decode_one(self, pu, fallback=None):
        hyps = self.derive(pu, fallback)
        if not hyps:
            return [pack_vector_word(Hypothesis(0, 0, 0, 0), pu, last=True, intra=True)], []
        words = [
            pack_vector_word(hyp, pu, last=(i == len(hyps) - 1), index=i) for i, hyp in enumerate(hyps)
        ]
        planes = self.predict(pu, hyps)
        beats = [
            pack_beat([planes[plane][y][x] for plane, x, y in beat])
            for beat in output_order(pu.w8 * 8, pu.h8 * 8)
        ]
        return words, beats


def run(configs, pu_words, memory):
    """Vector words and prediction beats of a PU stream; each pic_start opens the next config."""
    words = []
    beats = []
    picture = None
    pictures = iter(configs)
    for word in pu_words:
        pu = Pu.unpack(word)
        if pu.pic_start or picture is None:
            picture = Picture(next(pictures), memory)
        pu_words_out, pu_beats = picture.decode(pu)
        words += pu_words_out
        beats += pu_beats
    return words, beats
