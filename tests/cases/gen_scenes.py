import argparse
import sys
import zlib

import numpy as np

NAMES = ("haze", "flat_sky", "hazy_edge", "black", "saturated", "brighten", "noise")

AIRLIGHT = np.array([880.0, 905.0, 945.0])
BETA = 0.45


# HELPERS

def generator(name, frame_index):
    return np.random.default_rng([zlib.crc32(name.encode()), frame_index])


def coordinates(width, height):
    u = (np.arange(width) + 0.5) / width
    v = (np.arange(height) + 0.5) / height
    return np.meshgrid(u, v)


def pack_float(rgb):
    channels = np.clip(np.rint(rgb), 0, 1023).astype(np.int64)
    return (channels[..., 0] << 20) | (channels[..., 1] << 10) | channels[..., 2]


def hazy(radiance, depth, light=AIRLIGHT, beta=BETA):
    t = np.exp(-beta * depth)[..., None]
    return radiance * t + light * (1.0 - t)


def box(u, v, left, top, right, bottom):
    return (u >= left) & (u < right) & (v >= top) & (v < bottom)


# SCENES

def haze_scene(width, height, frame_index, rng):
    u, v = coordinates(width, height)
    shift = 2.0 * frame_index / 160.0

    # ground plane below a wavy horizon, sky far away
    horizon = 0.34 + 0.03 * np.sin(2 * np.pi * (u + shift))
    ground = v >= horizon
    depth = np.where(ground, 1.0 + 7.0 * (1.0 - (v - horizon) / (1.0 - horizon)) ** 2, 12.0)
    texture = 0.55 + 0.45 * np.sin(23 * u + 5 * v) * np.cos(17 * v - 3 * u)
    radiance = np.stack([150 + 260 * texture, 190 + 220 * texture, 120 + 160 * texture], axis=-1)
    radiance[~ground] = AIRLIGHT * 1.02

    # buildings with sharp edges, moving right
    for left, top, right, shade, distance in ((0.08, 0.18, 0.22, 0.30, 4.0),
                                              (0.28, 0.26, 0.37, 0.55, 2.5),
                                              (0.44, 0.12, 0.55, 0.18, 5.5)):
        mask = box(u, v, left + shift, top, right + shift, 0.75)
        radiance[mask] = np.array([620.0, 600.0, 560.0]) * shade
        depth = np.where(mask, distance, depth)

    # near black object with single white pixels on node positions
    black = box(u, v, 0.60, 0.5834, 0.80, 0.9167)
    radiance[black] = 0.0
    depth = np.where(black, 0.0, depth)
    frame = hazy(radiance, depth)
    xs = np.arange(width)
    ys = np.arange(height)
    on_node = ((ys % 16 == 0)[:, None] & (xs % 16 == 0)[None, :]) & black
    inner = black & np.roll(black, 8, axis=0) & np.roll(black, -7, axis=0) \
        & np.roll(black, 8, axis=1) & np.roll(black, -7, axis=1)
    frame[on_node & inner] = 1023.0

    # Saturated lamps are 4 lines tall at every size, so no node is saturated throughout and the
    # airlight stays on the sky.
    rows = np.arange(height)[:, None]
    for cu, row in ((0.15, 0.82), (0.90, 0.45)):
        top = int(row * height)
        lamp = (np.abs(u - cu - shift) < 0.05) & (rows >= top) & (rows < top + 4)
        frame[lamp] = 1023.0

    noise = rng.normal(0.0, 4.0, frame.shape)
    frame = np.where(frame >= 1023.0, 1023.0, frame + noise)
    frame[on_node & inner] = 1023.0
    frame[black & ~(on_node & inner)] = 0.0
    return pack_float(frame)


def flat_sky_scene(width, height, frame_index, rng):
    # Grey levels 798 to 801 give luma 200 and 802 to 805 give 201, so the node lumas
    # around the middle column are a mix of 200 and 201.
    u, v = coordinates(width, height)
    grey = np.floor(798.0 + 7.99 * u * (0.75 + 0.25 * v))
    grey = np.clip(grey + (frame_index % 2), 798, 805)
    return pack_float(np.stack([grey, grey, grey], axis=-1))


def hazy_edge_scene(width, height, frame_index, rng):
    # Transmission ramps over 64 pixels from thick haze to a clear dark wall, repeated every 160
    # pixels. Node luma and raw transmission then fall on one line of negative slope, and white
    # specks brighter than the airlight lie beyond the zero of that line, so a*Y + b is negative
    # at all four taps.
    column = np.arange(width) % 160
    ramp = np.clip((column - 48.0) / 64.0, 0.0, 1.0)
    depth = np.broadcast_to(-np.log(0.03 + 0.97 * ramp) / BETA, (height, width))
    radiance = np.broadcast_to(np.array([40.0, 38.0, 36.0]), (height, width, 3))
    frame = hazy(radiance, depth)
    frame += rng.normal(0.0, 2.0, frame.shape)

    offset = frame_index % 4
    rows = np.arange(height) % 16
    speck_column = ((column % 16 == 4 + offset) | (column % 16 == 5 + offset)) & (column >= 32) & (column < 96)
    speck = speck_column[None, :] & ((rows == 6) | (rows == 7))[:, None]
    frame[speck] = 1023.0
    return pack_float(frame)


def black_scene(width, height, frame_index, rng):
    return np.zeros((height, width), dtype=np.int64)


def saturated_scene(width, height, frame_index, rng):
    return np.full((height, width), (1023 << 20) | (1023 << 10) | 1023, dtype=np.int64)


def brighten_scene(width, height, frame_index, rng):
    # Brightness triples every frame, so the dark channel runs ahead of the filtered airlight.
    level = min(1.0, 0.08 * 3.0 ** frame_index)
    base = haze_scene(width, height, 0, generator("haze", 0))
    channels = np.stack([(base >> 20) & 1023, (base >> 10) & 1023, base & 1023], axis=-1)
    return pack_float(channels * level)


def noise_scene(width, height, frame_index, rng):
    # random node levels with pixel noise on top, for wide coverage of a, b and the range table
    ny, nx = height // 16 + 1, width // 16 + 1
    level = rng.integers(0, 1024, (ny, nx, 3)).astype(np.float64)
    level = np.repeat(np.repeat(level, 16, axis=0), 16, axis=1)[8:8 + height, 8:8 + width]
    spread = rng.integers(0, 400, (ny, nx, 1)).astype(np.float64)
    spread = np.repeat(np.repeat(spread, 16, axis=0), 16, axis=1)[8:8 + height, 8:8 + width]
    frame = level + spread * rng.uniform(-1.0, 1.0, (height, width, 3))
    return pack_float(frame)


SCENES = {
    "haze": haze_scene,
    "flat_sky": flat_sky_scene,
    "hazy_edge": hazy_edge_scene,
    "black": black_scene,
    "saturated": saturated_scene,
    "brighten": brighten_scene,
    "noise": noise_scene,
}


def make_scene(name, width=160, height=96, frame_index=0):
    if name not in SCENES:
        raise ValueError(f"unknown scene {name}, choose from {', '.join(NAMES)}")
    if width % 16 or height % 16:
        raise ValueError("width and height must be multiples of 16")
    return SCENES[name](width, height, frame_index, generator(name, frame_index))


def make_sequence(name, width=160, height=96, frames=4):
    return [make_scene(name, width, height, k) for k in range(frames)]


# COMMAND LINE

def main(argv=None):
    parser = argparse.ArgumentParser(description="Write synthetic hazy test scenes.")
    parser.add_argument("name", nargs="?", choices=NAMES)
    parser.add_argument("--width", type=int, default=160)
    parser.add_argument("--height", type=int, default=96)
    parser.add_argument("--frame", type=int, default=0, help="frame index within the sequence")
    parser.add_argument("--format", choices=("hex", "npy"), default="hex")
    parser.add_argument("--out", help="output file (hex goes to stdout without it)")
    parser.add_argument("--list", action="store_true", help="list the scene names")
    args = parser.parse_args(argv)

    if args.list or args.name is None:
        print("\n".join(NAMES))
        return 0

    frame = make_scene(args.name, args.width, args.height, args.frame)
    if args.format == "npy":
        np.save(args.out or f"{args.name}_{args.width}x{args.height}_{args.frame}.npy", frame)
        return 0
    text = "\n".join(f"{int(p):08x}" for p in frame.reshape(-1)) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
