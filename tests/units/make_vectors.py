#!/usr/bin/env python3
# ============================================================================
# make_vectors.py    Step streams and expected groups for dwt_horz
# ============================================================================

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from queue_depth import canonical_order  # noqa: E402

SAMPLE_LIMIT = 2047


# ============================================================================
# Transform
# ============================================================================

def lift(x):
    """One 5/3 level with symmetric extension, returns (s, d)."""
    half = len(x) // 2
    d = []
    for i in range(half):
        right = x[2 * i + 2] if 2 * i + 2 < len(x) else x[len(x) - 2]
        d.append(x[2 * i + 1] - ((x[2 * i] + right) >> 1))
    s = []
    for i in range(half):
        left = d[i - 1] if i > 0 else d[0]
        s.append(x[2 * i] + ((left + d[i] + 2) >> 2))
    return s, d


def component_bands(low, high):
    bands = [None] * 8
    x = low
    for level in range(1, 6):
        x, bands[6 - level] = lift(x)
    bands[0] = x
    bands[6], bands[7] = lift(high)
    return bands


def pair_bands(low_y, high_y, low_c, high_c):
    bands = component_bands(low_y, high_y)
    bands += component_bands(low_c[0::2], high_c[0::2])
    bands += component_bands(low_c[1::2], high_c[1::2])
    for band in bands:
        for value in band:
            if not -32768 <= value <= 32767:
                raise SystemExit("coefficient outside 16 bits")
    return bands


def model_bands(low_y, high_y, low_c, high_c):
    """The same bands from the reference model, or None without it."""
    sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent.parent / "model"))
    try:
        import numpy as np
        import venc_model
    except ImportError:
        return None
    bands = []
    for low, high in ((low_y, high_y), (low_c[0::2], high_c[0::2]), (low_c[1::2], high_c[1::2])):
        bands += [band.tolist() for band in venc_model.horizontal(np.array([low]), np.array([high]))]
    return [band[0] for band in bands]


# ============================================================================
# Rows
# ============================================================================

def row(rng, width, kind):
    if kind == "random":
        return [rng.randint(-SAMPLE_LIMIT, SAMPLE_LIMIT) for _ in range(width)]
    if kind == "extreme":
        period = rng.choice([1, 2, 3, 5])
        return [SAMPLE_LIMIT if (c // period) % 2 else -SAMPLE_LIMIT for c in range(width)]
    start = rng.randint(-SAMPLE_LIMIT, SAMPLE_LIMIT)
    return [max(-SAMPLE_LIMIT, min(SAMPLE_LIMIT, start + 7 * c - 3 * (c % 5))) for c in range(width)]


# ============================================================================
# Files
# ============================================================================

def hex_word(value, digits):
    return format(value & ((1 << (4 * digits)) - 1), f"0{digits}x")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--widths", required=True,
                        help="comma-separated widths, one pair each, or FIRST:LAST:STRIDE")
    parser.add_argument("--repeat", type=int, default=1, help="pairs of each width")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    if ":" in args.widths:
        first, last, stride = (int(v) for v in args.widths.split(":"))
        widths = list(range(first, last + 1, stride))
    else:
        widths = [int(v) for v in args.widths.split(",")]
    rng = random.Random(args.seed)

    pairs = []
    columns = []
    groups = []
    for width in widths:
        order = canonical_order(width)
        for _ in range(args.repeat):
            kind = rng.choice(["random", "random", "extreme", "ramp"])
            rows = [row(rng, width, kind) for _ in range(4)]
            bands = pair_bands(*rows)
            model = model_bands(*rows)
            if model is not None and model != bands:
                raise SystemExit(f"bands differ from the model at W = {width}")
            pairs.append((width, len(order), len(columns), len(groups)))
            for c in range(width):
                word = 0
                for lane, values in enumerate(rows):
                    word |= (values[c] & 0xFFFF) << (16 * (3 - lane))
                columns.append(word)
            for number, (_, band, group) in enumerate(order):
                data = 0
                for q in range(4):
                    k = 4 * group + q
                    value = bands[band][k] if k < len(bands[band]) else 0
                    data |= (value & 0xFFFF) << (16 * q)
                flags = (1 if number == 0 else 0) | (2 if number == len(order) - 1 else 0)
                groups.append((band << 88) | (group << 72) | (flags << 64) | data)

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with open(f"{out}.pairs.hex", "w") as f:
        for width, count, column, group in pairs:
            f.write(hex_word((width << 80) | (count << 64) | (column << 32) | group, 24) + "\n")
    with open(f"{out}.columns.hex", "w") as f:
        f.writelines(hex_word(word, 16) + "\n" for word in columns)
    with open(f"{out}.groups.hex", "w") as f:
        f.writelines(hex_word(word, 24) + "\n" for word in groups)
    print(f"{out}: {len(pairs)} pairs, {len(columns)} columns, {len(groups)} groups")


if __name__ == "__main__":
    main()
