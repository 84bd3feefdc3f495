import pathlib
import sys

import numpy as np

from model.dhz_model import (
    AMIN, Config, DhzModel, filter_light, frame_statistics, gain, guided_filter, luma, dark, pack,
    raw_transmission, reciprocal, reciprocal_scalar, recover_pixel_scalar, recover_pixels,
    refine_grid_scalar, seed_table,
)

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "tests" / "cases"))
from gen_scenes import NAMES, make_scene  # noqa: E402

WIDTH, HEIGHT = 160, 96


def bench_config(**changes):
    return Config(width=WIDTH, height=HEIGHT, **changes)


def run_sequence(name, frames, cfg=None, model=None):
    cfg = cfg or bench_config()
    model = model or DhzModel()
    results = []
    for k in range(frames):
        rgb = make_scene(name, cfg.width, cfg.height, k)
        out, info = model.run_frame(rgb, cfg)
        results.append((rgb, out, info))
    return model, results


# ARITHMETIC

def check_seed_spots(expected=None):
    expected = expected or {0: 65408, 1: 65154, 128: 43634, 254: 32864, 255: 32800}
    table = seed_table()
    return len(table) == 256 and all(table[k] == v for k, v in expected.items())


def check_luma_dark(saturated=255):
    white = pack(1023, 1023, 1023)
    red = pack(1023, 0, 0)
    mixed = pack(300, 700, 20)
    return (int(luma(white)) == saturated and int(luma(red)) == 77 and int(luma(0)) == 0
            and int(luma(mixed)) == 126 and int(dark(mixed)) == 20)


def check_reciprocal_range():
    # every mantissa, compared with 2**31 / m and with the scalar code
    m = np.arange(32768, 65536, dtype=np.int64)
    e, mantissa, r1 = reciprocal(m)
    exact = 2.0**31 / m
    if not (np.all(e == 15) and np.all(mantissa == m) and r1.max() <= 65535):
        return False
    if np.max(np.abs(r1 - exact)) > 2.0:
        return False
    spots = list(range(4096, 70000, 97)) + [2**k - 1 for k in range(13, 29)] + [2**k for k in range(12, 28)]
    spots += list(np.random.default_rng(5).integers(4096, 2**28, 2000))
    _, _, vector = reciprocal(np.array(spots, dtype=np.int64))
    return all(int(v) == reciprocal_scalar(int(d))[2] for v, d in zip(vector, spots))


def check_gain_floor():
    # a pixel held at the floor T0 * SW gets 4096 * 256 / T0
    results = []
    for t0 in (16, 26, 255):
        sw = np.array([256, 65280], dtype=np.int64)
        g = gain(sw, t0 * sw)
        results.append(np.all(np.abs(g - 4096 * 256 / t0) <= 4096 * 256 / t0 / 2000 + 1))
    return all(results)


def check_airlight_filter(expected=113):
    first = filter_light(None, (10, 500, 1023), 32)
    later = filter_light((100, 100, 100), (200, 200, 200), 32)
    floor = filter_light((64, 64, 64), (0, 0, 0), 256)
    return first == (AMIN, 500, 1023) and later == (expected,) * 3 and floor == (AMIN,) * 3


# STATISTICS

def check_brightest_first_in_raster():
    rgb = np.zeros((HEIGHT, WIDTH), dtype=np.int64)
    rgb[20, 30] = pack(600, 600, 600)
    rgb[21, 25] = pack(600, 600, 600)
    rgb[22, 36] = pack(1000, 100, 0)
    stats = frame_statistics(rgb)
    node_rgb = int(stats.bright_rgb[1, 2])
    other = int(stats.bright_rgb[0, 0])
    return node_rgb == pack(600, 600, 600) and other == 0 and int(stats.bright_y[1, 2]) == int(luma(node_rgb))


def check_saturated_frame(expected=255):
    rgb = make_scene("saturated", WIDTH, HEIGHT, 0)
    stats = frame_statistics(rgb)
    return (np.all(stats.L == expected) and int(stats.ysum[1, 1]) == 65280
            and int(stats.ysum.max()) < 2**16 and np.all(stats.dmin == 1023))


def check_black_frame(expected=(64, 64, 64)):
    model, results = run_sequence("black", 3)
    _, out2, info2 = results[2]
    return (results[0][2]["af"] == expected and info2["af"] == expected
            and info2["recovering"] and np.all(out2 == 0))


# REFINEMENT

def check_refine_matches_scalar():
    cfg = bench_config()
    for name in NAMES:
        _, results = run_sequence(name, 2, cfg)
        info = results[1][2]
        P, a, b9, af, bf = refine_grid_scalar(info["L"].tolist(), info["dmin"].tolist(), info["a_ref"],
                                              cfg.omega, cfg.eps)
        for vector, scalar in ((info["P"], P), (info["a"], a), (info["b9"], b9),
                               (info["af_grid"], af), (info["bf_grid"], bf)):
            if not np.array_equal(vector, np.array(scalar)):
                return False
    return True


def check_variance_and_floors():
    rng = np.random.default_rng(11)
    for trial in range(200):
        L = rng.integers(0, 256, (7, 11))
        if trial % 3 == 0:
            L = np.full((7, 11), 255) - rng.integers(0, 2, (7, 11))
        dmin = rng.integers(0, 1024, (7, 11))
        a_ref = tuple(int(v) for v in rng.integers(AMIN, 1024, 3))
        eps = int(rng.choice([1, 2, 5184, 2**20 - 1]))
        P = raw_transmission(dmin, a_ref, int(rng.integers(0, 256)))
        result = guided_filter(L, P, eps)
        if result.varN.min() < 0 or result.den.min() < eps or P.min() < 1 or P.max() > 256:
            return False
        if np.abs(result.a).max() > 2047 or np.abs(result.af).max() > 2048 or np.abs(result.bf).max() > 2048:
            return False
    for name in NAMES:
        model, results = run_sequence(name, 2)
        rgb = make_scene(name, WIDTH, HEIGHT, 2)
        _, detail = recover_pixels(rgb, model.coeff, bench_config(), detail=True)
        if detail["den"].min() < 4096 or detail["SW"].min() < 256 or detail["w"].max() > 65535:
            return False
        if np.abs(detail["t"]).max() >= 4096:
            return False
    return True


# RECOVERY

def check_recovery_matches_scalar():
    rng = np.random.default_rng(3)
    for name in NAMES:
        cfg = bench_config(t0=int(rng.integers(16, 256)))
        model, _ = run_sequence(name, 2, cfg)
        rgb = make_scene(name, WIDTH, HEIGHT, 2)
        out = recover_pixels(rgb, model.coeff, cfg)
        points = [(0, 0), (WIDTH - 1, HEIGHT - 1), (16, 16), (WIDTH - 1, 0)]
        points += [(int(x), int(y)) for x, y in zip(rng.integers(0, WIDTH, 300), rng.integers(0, HEIGHT, 300))]
        for x, y in points:
            if int(out[y, x]) != recover_pixel_scalar(rgb[y, x], x, y, model.coeff, cfg):
                return False
    return True


def check_hazy_edge_negative_t():
    cfg = bench_config()
    model, _ = run_sequence("hazy_edge", 2, cfg)
    rgb = make_scene("hazy_edge", WIDTH, HEIGHT, 2)
    _, detail = recover_pixels(rgb, model.coeff, cfg, detail=True)
    negative = np.all(detail["t"] < 0, axis=0)
    floored = detail["den"] == cfg.t0 * detail["SW"]
    return negative.sum() > 0 and np.all(floored[negative]) and np.all(detail["SWT"][negative] < 0)


def check_flat_sky_nodes():
    _, results = run_sequence("flat_sky", 2)
    L = results[1][2]["L"]
    mixed = 0
    for j in range(1, L.shape[0] - 1):
        for i in range(1, L.shape[1] - 1):
            block = L[j - 1:j + 2, i - 1:i + 2]
            if set(np.unique(block)) == {200, 201}:
                mixed += 1
    return set(np.unique(L)) <= {200, 201} and mixed > 0


def check_node_pixel_smallest_range():
    cfg = bench_config()
    model, _ = run_sequence("haze", 2, cfg)
    rgb = make_scene("haze", WIDTH, HEIGHT, 2)
    _, detail = recover_pixels(rgb, model.coeff, cfg, detail=True)
    ys, xs = np.nonzero(detail["Y"] == 255)
    for x, y in zip(xs, ys):
        on_node = x % 16 == 0 and y % 16 == 0
        if on_node and detail["SW"][y, x] == 256 * cfg.range_table[15] and model.coeff.L[y >> 4, x >> 4] <= 15:
            return True
    return False


def check_brighten_dark_above_light():
    _, results = run_sequence("brighten", 4)
    for _, _, info in results[1:]:
        if info["dmin"].max() <= min(info["a_ref"]) or info["P"].min() != 256 - ((243 * 256 + 128) >> 8):
            return False
    return results[3][2]["recovering"]


# FRAME SEQUENCE

def check_pass_through_after_reset(recovered_from=2):
    model, results = run_sequence("haze", 4)
    for k, (rgb, out, info) in enumerate(results):
        recovered = k >= recovered_from
        if info["recovering"] != recovered:
            return False
        if recovered == np.array_equal(out, rgb):
            return False
    return results[0][2]["a_ref"] is None and results[1][2]["a_ref"] == results[0][2]["af"]


def check_one_frame_lag(lag=1):
    cfg = bench_config()
    model = DhzModel()
    sets = []
    frames = [make_scene("haze", WIDTH, HEIGHT, k) for k in range(5)]
    outputs = []
    for rgb in frames:
        out, info = model.run_frame(rgb, cfg)
        outputs.append((out, info))
        sets.append(model.coeff)
    for k in (3, 4):
        source = sets[k - lag]
        if source is None or not np.array_equal(outputs[k][0], recover_pixels(frames[k], source, cfg)):
            return False
        if outputs[k][1]["a_rec"] != outputs[k - lag][1]["a_ref"]:
            return False
    return not np.array_equal(outputs[4][0], recover_pixels(frames[4], sets[4], cfg))


def check_errored_frames():
    cfg = bench_config()
    frames = [make_scene("haze", WIDTH, HEIGHT, k) for k in range(8)]
    model = DhzModel()
    flags = []
    faults = {3: dict(clean=False), 5: dict(flush_done=False)}
    for k, rgb in enumerate(frames):
        _, info = model.run_frame(rgb, cfg, **faults.get(k, {}))
        flags.append(info["recovering"])
    after_reset = DhzModel()
    _, first = after_reset.run_frame(frames[0], cfg, clean=False)
    _, second = after_reset.run_frame(frames[1], cfg)
    return (flags == [False, False, True, True, False, True, False, True]
            and first["af"] is None and second["af"] is not None)


def check_partial_pass():
    cfg = bench_config()
    model, _ = run_sequence("haze", 2, cfg)
    rgb = make_scene("haze", WIDTH, HEIGHT, 2)
    cut = 40 * WIDTH + 17
    out, _ = model.run_frame(rgb, cfg, clean=False, pass_from=cut)
    flat_out, flat_in = out.reshape(-1), rgb.reshape(-1)
    return np.array_equal(flat_out[cut:], flat_in[cut:]) and not np.array_equal(flat_out[:cut], flat_in[:cut])


def check_enable_and_size_change():
    small = bench_config()
    other = Config(width=WIDTH + 16, height=HEIGHT)
    model = DhzModel()
    flags = []
    for k in range(3):
        flags.append(model.run_frame(make_scene("haze", WIDTH, HEIGHT, k), small)[1]["recovering"])
    off = bench_config(enable=0)
    rgb = make_scene("haze", WIDTH, HEIGHT, 3)
    out, info = model.run_frame(rgb, off)
    flags.append(info["recovering"])
    passed = np.array_equal(out, rgb)
    flags.append(model.run_frame(make_scene("haze", WIDTH, HEIGHT, 4), small)[1]["recovering"])
    for k in range(3):
        _, info = model.run_frame(make_scene("haze", WIDTH + 16, HEIGHT, k), other)
        flags.append(info["recovering"])
        if k == 0 and not (info["size_change"] and info["a_ref"] is None):
            return False
    model.reset()
    _, info = model.run_frame(make_scene("haze", WIDTH, HEIGHT, 0), small)
    return passed and flags == [False, False, True, False, True, False, False, True] and not info["size_change"]


CHECKS = [
    check_seed_spots,
    check_luma_dark,
    check_reciprocal_range,
    check_gain_floor,
    check_airlight_filter,
    check_brightest_first_in_raster,
    check_saturated_frame,
    check_black_frame,
    check_refine_matches_scalar,
    check_variance_and_floors,
    check_recovery_matches_scalar,
    check_hazy_edge_negative_t,
    check_flat_sky_nodes,
    check_node_pixel_smallest_range,
    check_brighten_dark_above_light,
    check_pass_through_after_reset,
    check_one_frame_lag,
    check_errored_frames,
    check_partial_pass,
    check_enable_and_size_change,
]


def run(checks=CHECKS):
    failures = 0
    for check in checks:
        name = getattr(check, "__name__", str(check))
        try:
            passed = bool(check())
        except Exception as error:  # a crash counts as a failure and names its cause
            print(f"{name}: error {error!r}")
            passed = False
        print(f"{name:40s} {'PASS' if passed else 'FAIL'}")
        failures += not passed
    print(f"{len(checks) - failures} of {len(checks)} checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(run())
