import dataclasses

import numpy as np

AMIN = 64
RANGE_DEFAULT = (255, 140, 90, 55, 32, 18, 10, 4, 3, 2, 1, 1, 1, 1, 1, 1)
RASTER_BITS = 21    # 1280 x 960 pixels fit in 21 bits


# CONFIGURATION

@dataclasses.dataclass
class Config:
    width: int = 1280
    height: int = 960
    enable: int = 1
    omega: int = 243
    t0: int = 26
    alpha: int = 32
    eps: int = 5184
    range_table: list = dataclasses.field(default_factory=lambda: list(RANGE_DEFAULT))

    @property
    def nx(self):
        return self.width // 16 + 1

    @property
    def ny(self):
        return self.height // 16 + 1

    def check(self):
        limits = [
            ("width", self.width, 160, 1280, 16),
            ("height", self.height, 96, 960, 16),
            ("enable", self.enable, 0, 1, 1),
            ("omega", self.omega, 0, 255, 1),
            ("t0", self.t0, 16, 255, 1),
            ("alpha", self.alpha, 0, 256, 1),
            ("eps", self.eps, 1, (1 << 20) - 1, 1),
        ]
        for name, value, low, high, step in limits:
            if not (low <= value <= high and value % step == 0):
                raise ValueError(f"{name} = {value} outside {low} to {high} in steps of {step}")
        if len(self.range_table) != 16 or not all(1 <= v <= 255 for v in self.range_table):
            raise ValueError("range table needs 16 entries of 1 to 255")


# ARITHMETIC HELPERS

def rnd(x, n):
    return (x + (np.int64(1) << (n - 1))) >> n


def unpack(rgb):
    rgb = np.asarray(rgb, dtype=np.int64)
    return (rgb >> 20) & 1023, (rgb >> 10) & 1023, rgb & 1023


def pack(r, g, b):
    return (np.asarray(r, dtype=np.int64) << 20) | (np.asarray(g, dtype=np.int64) << 10) | np.asarray(b, dtype=np.int64)


def luma(rgb):
    r, g, b = unpack(rgb)
    return np.minimum(255, (77 * r + 150 * g + 29 * b + 512) >> 10)


def dark(rgb):
    r, g, b = unpack(rgb)
    return np.minimum(np.minimum(r, g), b)


def seed_table():
    return [(2**25 + (513 + 2 * k) // 2) // (513 + 2 * k) for k in range(256)]


SEED = np.array(seed_table(), dtype=np.int64)


# STATISTICS

@dataclasses.dataclass
class FrameStats:
    dmin: np.ndarray        # (NY, NX) least dark value
    ysum: np.ndarray        # (NY, NX) luma sum
    count: np.ndarray       # (NY, NX) pixels per node
    L: np.ndarray           # (NY, NX) node luma
    bright_y: np.ndarray    # (NY, NX) luma of the brightest pixel
    bright_rgb: np.ndarray  # (NY, NX) packed RGB of the brightest pixel


def node_counts(width, height):
    nx, ny = width // 16 + 1, height // 16 + 1
    cx = np.full(nx, 16, dtype=np.int64)
    cy = np.full(ny, 16, dtype=np.int64)
    cx[0] = cx[-1] = 8
    cy[0] = cy[-1] = 8
    return cy[:, None] * cx[None, :]


def frame_statistics(rgb):
    rgb = np.asarray(rgb, dtype=np.int64)
    height, width = rgb.shape
    nx, ny = width // 16 + 1, height // 16 + 1
    y = luma(rgb)
    d = dark(rgb)

    # Padding by 8 on every side turns the node footprints into aligned 16 x 16 blocks.
    pad = ((8, 8), (8, 8))

    def blocks(a, fill):
        return np.pad(a, pad, constant_values=fill).reshape(ny, 16, nx, 16)

    dmin = blocks(d, 1 << 10).min(axis=(1, 3))
    ysum = blocks(y, 0).sum(axis=(1, 3))

    # brightest pixel, first in raster order on a tie
    raster = np.arange(height * width, dtype=np.int64).reshape(height, width)
    low_mask = (1 << RASTER_BITS) - 1
    key = (y << RASTER_BITS) | (low_mask - raster)
    best = blocks(key, -1).max(axis=(1, 3))
    first = low_mask - (best & low_mask)
    bright_y = best >> RASTER_BITS
    bright_rgb = rgb.reshape(-1)[first]

    count = node_counts(width, height)
    shift = np.where(count == 256, 8, np.where(count == 128, 7, 6))
    L = (ysum + count // 2) >> shift
    return FrameStats(dmin, ysum, count, L, bright_y, bright_rgb)


# ATMOSPHERIC LIGHT

def measured_light(stats):
    node = int(np.argmax(stats.dmin.reshape(-1)))
    value = int(stats.bright_rgb.reshape(-1)[node])
    return tuple(int(c) for c in unpack(value))


def filter_light(af, am, alpha):
    if af is None:
        return tuple(max(AMIN, c) for c in am)
    return tuple(max(AMIN, (f * (256 - alpha) + m * alpha + 128) >> 8) for f, m in zip(af, am))


# GRID REFINEMENT

@dataclasses.dataclass
class Refinement:
    L: np.ndarray
    P: np.ndarray
    SI: np.ndarray
    SP: np.ndarray
    varN: np.ndarray
    covN: np.ndarray
    den: np.ndarray
    a: np.ndarray
    b9: np.ndarray
    Sa: np.ndarray
    Sb: np.ndarray
    af: np.ndarray
    bf: np.ndarray


def box3(grid):
    grid = np.asarray(grid, dtype=np.int64)
    ny, nx = grid.shape
    padded = np.pad(grid, 1, mode="edge")
    total = np.zeros_like(grid)
    for dy in range(3):
        for dx in range(3):
            total += padded[dy:dy + ny, dx:dx + nx]
    return total


def raw_transmission(dmin, a_ref, omega):
    aref = min(a_ref)
    dmin = np.asarray(dmin, dtype=np.int64)
    q = np.minimum(256, ((dmin << 8) + (aref >> 1)) // aref)
    return 256 - rnd(omega * q, 8)


def guided_filter(L, P, eps):
    L = np.asarray(L, dtype=np.int64)
    P = np.asarray(P, dtype=np.int64)
    SI = box3(L)
    SP = box3(P)
    SII = box3(L * L)
    SIP = box3(L * P)
    varN = 9 * SII - SI * SI
    covN = 9 * SIP - SI * SP
    den = varN + eps
    qa = np.minimum(2047, ((np.abs(covN) << 8) + (den >> 1)) // den)
    a = np.where(covN >= 0, qa, -qa)
    b9 = SP - rnd(a * SI, 8)

    Sa = box3(a)
    Sb = box3(b9)
    af = np.clip((Sa * 116508 + 2**19) >> 20, -2048, 2047)
    bf = np.clip((Sb * 207126 + 2**23) >> 24, -2048, 2047)
    return Refinement(L, P, SI, SP, varN, covN, den, a, b9, Sa, Sb, af, bf)


def refine_grid(stats, a_ref, cfg):
    P = raw_transmission(stats.dmin, a_ref, cfg.omega)
    return guided_filter(stats.L, P, cfg.eps)


def refine_grid_scalar(L, dmin, a_ref, omega, eps):
    """Node-by-node refinement on Python integers, kept apart from the array code as a cross-check."""
    ny, nx = len(L), len(L[0])
    aref = min(a_ref)

    def at(grid, j, i):
        return grid[min(max(j, 0), ny - 1)][min(max(i, 0), nx - 1)]

    def window(grid, j, i):
        return [at(grid, j + dy, i + dx) for dy in (-1, 0, 1) for dx in (-1, 0, 1)]

    P = [[0] * nx for _ in range(ny)]
    for j in range(ny):
        for i in range(nx):
            q = min(256, ((int(dmin[j][i]) << 8) + (aref >> 1)) // aref)
            P[j][i] = 256 - ((omega * q + 128) >> 8)

    a = [[0] * nx for _ in range(ny)]
    b9 = [[0] * nx for _ in range(ny)]
    for j in range(ny):
        for i in range(nx):
            I9 = [int(v) for v in window(L, j, i)]
            P9 = window(P, j, i)
            SI, SP = sum(I9), sum(P9)
            SII = sum(v * v for v in I9)
            SIP = sum(u * v for u, v in zip(I9, P9))
            varN = 9 * SII - SI * SI
            covN = 9 * SIP - SI * SP
            den = varN + eps
            qa = min(2047, ((abs(covN) << 8) + (den >> 1)) // den)
            a[j][i] = qa if covN >= 0 else -qa
            b9[j][i] = SP - ((a[j][i] * SI + 128) >> 8)

    af = [[0] * nx for _ in range(ny)]
    bf = [[0] * nx for _ in range(ny)]
    for j in range(ny):
        for i in range(nx):
            Sa = sum(window(a, j, i))
            Sb = sum(window(b9, j, i))
            af[j][i] = min(2047, max(-2048, (Sa * 116508 + 2**19) >> 20))
            bf[j][i] = min(2047, max(-2048, (Sb * 207126 + 2**23) >> 24))
    return P, a, b9, af, bf


# COEFFICIENT SET

@dataclasses.dataclass
class CoefficientSet:
    af: np.ndarray
    bf: np.ndarray
    L: np.ndarray
    a_rec: tuple

    def store_words(self):
        """Grid store entries, af in 31:20, bf in 19:8 and L in 7:0."""
        return ((self.af & 0xFFF) << 20) | ((self.bf & 0xFFF) << 8) | (self.L & 0xFF)


# RECIPROCAL AND GAIN

def leading_one(den):
    den = np.asarray(den, dtype=np.int64)
    e = np.full(den.shape, 11, dtype=np.int64)
    for bit in range(12, 28):
        e += den >= (1 << bit)
    return e


def reciprocal(den):
    den = np.asarray(den, dtype=np.int64)
    if np.any(den < 4096) or np.any(den >= 1 << 28):
        raise ValueError("reciprocal input outside 4096 to 2**28 - 1")
    e = leading_one(den)
    m = np.where(e <= 15, den << np.maximum(15 - e, 0), den >> np.maximum(e - 15, 0))
    k = (m >> 7) & 255
    r0 = SEED[k]
    g = rnd(m * r0, 16)
    r1 = np.minimum(65535, rnd(r0 * (65536 - g), 15))
    return e, m, r1


def gain(sw, den):
    e, _, r1 = reciprocal(den)
    return np.minimum(65535, rnd(np.asarray(sw, dtype=np.int64) * r1, e - 4))


def reciprocal_scalar(den):
    e = den.bit_length() - 1
    m = den << (15 - e) if e <= 15 else den >> (e - 15)
    r0 = seed_table()[(m >> 7) & 255]
    g = (m * r0 + (1 << 15)) >> 16
    r1 = min(65535, (r0 * (65536 - g) + (1 << 14)) >> 15)
    return e, m, r1


# PIXEL RECOVERY

def tap_grids(width, height):
    x = np.arange(width)
    y = np.arange(height)
    i = x >> 4
    j = y >> 4
    fx = (x & 15).astype(np.int64)
    fy = (y & 15).astype(np.int64)
    taps = [(j, i), (j, i + 1), (j + 1, i), (j + 1, i + 1)]
    bilinear = [
        (16 - fy)[:, None] * (16 - fx)[None, :],
        (16 - fy)[:, None] * fx[None, :],
        fy[:, None] * (16 - fx)[None, :],
        fy[:, None] * fx[None, :],
    ]
    return taps, bilinear


def recover_pixels(rgb, coeff, cfg, detail=False):
    rgb = np.asarray(rgb, dtype=np.int64)
    height, width = rgb.shape
    y = luma(rgb)
    table = np.asarray(cfg.range_table, dtype=np.int64)
    taps, bilinear = tap_grids(width, height)

    sw = np.zeros_like(y)
    swt = np.zeros_like(y)
    t_taps = []
    w_taps = []
    for (rows, cols), wb in zip(taps, bilinear):
        index = np.ix_(rows, cols)
        weight = wb * table[np.abs(y - coeff.L[index]) >> 4]
        t = rnd(coeff.af[index] * y, 8) + coeff.bf[index]
        sw += weight
        swt += weight * t
        t_taps.append(t)
        w_taps.append(weight)

    den = np.maximum(swt, cfg.t0 * sw)
    e, m, r1 = reciprocal(den)
    g = np.minimum(65535, rnd(sw * r1, e - 4))

    channels = []
    for value, light in zip(unpack(rgb), coeff.a_rec):
        channels.append(np.clip(rnd((value - light) * g, 12) + light, 0, 1023))
    out = pack(*channels)
    if not detail:
        return out
    return out, dict(Y=y, w=np.stack(w_taps), t=np.stack(t_taps), SW=sw, SWT=swt, den=den, e=e, m=m, r1=r1, G=g)


def recover_pixel_scalar(rgb, x, y, coeff, cfg):
    """One pixel on Python integers, kept apart from the array code as a cross-check."""
    rgb = int(rgb)
    r, g, b = (rgb >> 20) & 1023, (rgb >> 10) & 1023, rgb & 1023
    lum = min(255, (77 * r + 150 * g + 29 * b + 512) >> 10)
    i, j, fx, fy = x >> 4, y >> 4, x & 15, y & 15
    nodes = [(j, i), (j, i + 1), (j + 1, i), (j + 1, i + 1)]
    wb = [(16 - fx) * (16 - fy), fx * (16 - fy), (16 - fx) * fy, fx * fy]
    sw = swt = 0
    for (nj, ni), w0 in zip(nodes, wb):
        w = w0 * cfg.range_table[abs(lum - int(coeff.L[nj, ni])) >> 4]
        t = ((int(coeff.af[nj, ni]) * lum + 128) >> 8) + int(coeff.bf[nj, ni])
        sw += w
        swt += w * t
    den = max(swt, cfg.t0 * sw)
    e, _, r1 = reciprocal_scalar(den)
    gain_value = min(65535, (sw * r1 + (1 << (e - 5))) >> (e - 4))
    out = []
    for value, light in zip((r, g, b), coeff.a_rec):
        out.append(min(1023, max(0, (((value - light) * gain_value + 2048) >> 12) + light)))
    return (out[0] << 20) | (out[1] << 10) | out[2]


# FRAME SEQUENCE

class DhzModel:
    def __init__(self):
        self.reset()

    def reset(self):
        self.af = None
        self.coeff = None
        self.size = None

    @property
    def af_valid(self):
        return self.af is not None

    def run_frame(self, rgb, cfg=None, clean=True, flush_done=True, pass_from=None):
        """pass_from is the raster index of the first pixel passed through after a line or window error."""
        cfg = cfg or Config()
        cfg.check()
        rgb = np.asarray(rgb, dtype=np.int64)
        if rgb.shape != (cfg.height, cfg.width):
            raise ValueError(f"frame {rgb.shape} does not match {cfg.height} x {cfg.width}")

        # size change
        size_change = self.size is not None and self.size != (cfg.width, cfg.height)
        if size_change:
            self.af = None
            self.coeff = None
        self.size = (cfg.width, cfg.height)

        # recovery with the previous frame's set
        coeff = self.coeff
        recovering = coeff is not None and bool(cfg.enable)
        if recovering:
            out = recover_pixels(rgb, coeff, cfg)
            if pass_from is not None:
                flat = out.reshape(-1)
                flat[pass_from:] = rgb.reshape(-1)[pass_from:]
        else:
            out = rgb.copy()

        # statistics and refinement of this frame
        stats = frame_statistics(rgb)
        am = measured_light(stats)
        a_ref = self.af
        refinement = refine_grid(stats, a_ref, cfg) if a_ref is not None else None

        # end of frame
        complete = clean and flush_done
        if complete:
            self.coeff = CoefficientSet(refinement.af, refinement.bf, stats.L, a_ref) if refinement else None
            self.af = filter_light(self.af, am, cfg.alpha)
        else:
            self.coeff = None

        info = dict(
            recovering=recovering,
            size_change=size_change,
            af=self.af,
            af_valid=self.af is not None,
            am=am,
            a_ref=a_ref,
            a_rec=coeff.a_rec if coeff is not None else None,
            next_set_valid=self.coeff is not None,
            stats=stats,
            dmin=stats.dmin,
            L=stats.L,
            P=refinement.P if refinement else None,
            a=refinement.a if refinement else None,
            b9=refinement.b9 if refinement else None,
            af_grid=refinement.af if refinement else None,
            bf_grid=refinement.bf if refinement else None,
            refinement=refinement,
        )
        return out, info
