#!/usr/bin/env python3
# ============================================================================
# coder_vectors.py    Vectors for the coder unit testbench
# ============================================================================
"""Write the vectors of one coder testbench scenario into a folder.

    coder_vectors.py SCENARIO FOLDER

The residuals, references, coded words and reconstructions come from the
reference model's functions, so the testbench checks the coder against it.
"""

import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
import venc_model as model  # noqa: E402

CANDIDATES = 12
COUNT_WORDS = 256

# ============================================================================
# Scenarios
# ============================================================================

SCENARIOS = {
    # Back-to-back precincts with prediction: output, write-back, throughput
    "workload": dict(width=256, height=8, frames=2, seed=3, period_extra=40,
                     predict=[True, True], base=3900, recon_wait=256,
                     fallback=[], late_start=[], late_beat={}, hold={}, stray_start=False),
    # Odd group count, unaligned bases, fallback, late start and a stray start
    "irregular": dict(width=192, height=8, frames=2, seed=5, period_extra=60,
                      predict=[False, True], base=1000, recon_wait=256,
                      fallback=[2], late_start=[5], late_beat={}, hold={}, stray_start=True),
    # Full line width, 3,840 groups a precinct
    "full": dict(width=3840, height=4, frames=2, seed=11, period_extra=40,
                 predict=[True, True], base=2000, recon_wait=256,
                 fallback=[], late_start=[], late_beat={}, hold={}, stray_start=False),
    # Late reconstruction beat and a write-back that finds its area full
    "errors": dict(width=128, height=8, frames=2, seed=7, period_extra=100,
                   predict=[True, True], base=0, recon_wait=16,
                   fallback=[], late_start=[], late_beat={5: 9}, hold={3: 2600},
                   stray_start=False),
}

# ============================================================================
# Procedures
# ============================================================================


def hex_lines(values, digits):
    return "".join(format(int(v), f"0{digits}x") + "\n" for v in values)


def pack_fields(fields):
    """Little-endian packing of (value, width) pairs into one integer."""
    value = 0
    offset = 0
    for field, width in fields:
        assert 0 <= int(field) < (1 << width), (field, width)
        value |= int(field) << offset
        offset += width
    return value, offset


def beats_of(values):
    """Sign-magnitude 16-bit values into 128-bit beats, position 8i in 15:0."""
    padded = np.concatenate([values, np.zeros(-len(values) % 8, dtype=np.uint16)])
    beats = []
    for i in range(0, len(padded), 8):
        beat = 0
        for q in range(8):
            beat |= int(padded[i + q]) << (16 * q)
        beats.append(beat)
    return beats


# ============================================================================
# Scenario build
# ============================================================================


def build(name):
    case = SCENARIOS[name]
    rng = np.random.default_rng(case["seed"])
    width = case["width"]
    layout = model.canonical_layout(width)
    groups = layout.groups
    positions = layout.positions
    position_band = layout.position_band()
    position_index = np.repeat(layout.group_index, 4)
    fs_base = 3
    store = model.FrameStore()

    groups_data = []
    records = []
    words = []
    recon = []
    rebuilt = []
    rebuilt_late = []
    counts_final = None
    base = case["base"]
    sequence = 0

    for frame in range(case["frames"]):
        planes = model.pattern_frame(frame, width, case["height"], case["seed"], 3, 5, 7, 6)
        coefficients = model.precinct_positions(model.frame_bands(planes), layout)
        predict = case["predict"][frame]
        previous = np.zeros(groups, dtype=np.int64)
        for index in range(case["height"] // 2):
            # Modes, zero-reference starts and band table of this precinct
            if predict and frame > 0:
                modes = [bool(rng.integers(0, 4)) for _ in range(model.BAND_COUNT)]
            else:
                modes = [False] * model.BAND_COUNT
            zero_starts = list(layout.band_groups)
            if predict and frame > 0:
                for band in rng.choice(model.BAND_COUNT, size=3, replace=False):
                    zero_starts[band] = int(rng.integers(0, layout.band_groups[band] + 1))
            bands = [(int(rng.integers(0, 4)), int(rng.integers(0, 12))) for _ in range(model.BAND_COUNT)]
            choice_ok = sequence not in case["fallback"]
            k = int(rng.integers(0, CANDIDATES)) if choice_ok else CANDIDATES - 1

            # Residuals as tpred forms them
            address = model.REGION_BYTES * (fs_base + index)
            reference = model.from_sign_magnitude(store.read(address, positions))
            inter = np.array(modes)[position_band]
            used = inter & (position_index < np.array(zero_starts)[position_band])
            effective = np.where(used, reference, 0)
            residuals = np.where(inter, model.saturate(coefficients[index] - effective),
                                 coefficients[index])
            counts = model.group_counts(residuals)

            # Coded words
            cut = model.band_truncations(k, bands)[layout.group_band]
            bits = model.precinct_bits(index, k, modes, zero_starts, residuals, counts,
                                       previous, cut)
            precinct_words = model.pack_words(bits)

            # Reconstruction, and the one with a zero reference for a late beat
            dequantized = model.dequantize(residuals, np.repeat(cut, 4))
            rc = np.where(inter, model.saturate(effective + dequantized), dequantized)
            if predict:
                store.write(address, model.to_sign_magnitude(rc))

            # Precinct buffer contents, placed at the group base by the bench
            group_offset = len(groups_data)
            magnitude = model.to_sign_magnitude(residuals).reshape(-1, 4)
            groups_data += [sum(int(magnitude[g, q]) << (16 * q) for q in range(4))
                            for g in range(groups)]

            beat_offset = len(recon)
            if predict:
                recon += beats_of(model.to_sign_magnitude(reference))
                rebuilt += beats_of(model.to_sign_magnitude(rc))
                rebuilt_late += beats_of(model.to_sign_magnitude(dequantized))

            late = case["late_beat"].get(sequence)
            hold = case["hold"].get(sequence, 0)
            params = 0
            for band, (gain, priority) in enumerate(bands):
                params |= (gain | (priority << 4)) << (8 * band)
            mode_bits = sum(1 << b for b, mode in enumerate(modes) if mode)
            start_bits = sum(start << (10 * b) for b, start in enumerate(zero_starts))
            record, record_width = pack_fields([
                (index, 11), (index == 0, 1), (index == case["height"] // 2 - 1, 1),
                (base, 12), (groups, 12), (mode_bits, 24), (start_bits, 240), (params, 192),
                (k, 4), (choice_ok, 1), (predict, 1), (sequence in case["late_start"], 1),
                (late if late is not None else 0, 12), (late is not None, 1),
                (len(words), 32), (len(precinct_words), 32), (beat_offset, 32),
                (hold, 16), (group_offset, 32)])
            assert record_width <= 672
            records.append(record)
            words += precinct_words

            # The coder writes a group's count only if the group kept a plane
            previous = np.where(counts > cut, counts, 0)
            counts_final = previous
            base = (base + groups) % 4096
            sequence += 1

    # Bitplane counts left in the port's memory by the last precinct
    final = np.zeros(COUNT_WORDS, dtype=object)
    for g in range(groups):
        final[g // 16] |= int(counts_final[g]) << (4 * (g % 16))

    config = [len(records), CANDIDATES, 2 * groups + case["period_extra"], case["recon_wait"],
              fs_base, int(case["stray_start"]), width, groups, len(words), len(recon),
              (groups + 15) // 16]
    return dict(config=config, records=records, words=words, recon=recon, rebuilt=rebuilt,
                rebuilt_late=rebuilt_late, final=list(final), groups=groups_data)


def write(name, folder):
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    vectors = build(name)
    (folder / "config.hex").write_text(hex_lines(vectors["config"], 8))
    (folder / "records.hex").write_text(hex_lines(vectors["records"], 168))
    (folder / "words.hex").write_text(hex_lines(vectors["words"], 32))
    (folder / "recon.hex").write_text(hex_lines(vectors["recon"] or [0], 32))
    (folder / "rebuilt.hex").write_text(hex_lines(vectors["rebuilt"] or [0], 32))
    (folder / "rebuilt_late.hex").write_text(hex_lines(vectors["rebuilt_late"] or [0], 32))
    (folder / "counts.hex").write_text(hex_lines(vectors["final"], 16))
    (folder / "groups.hex").write_text(hex_lines(vectors["groups"], 16))


if __name__ == "__main__":
    if len(sys.argv) != 3 or sys.argv[1] not in SCENARIOS:
        sys.exit(f"usage: coder_vectors.py {{{'|'.join(SCENARIOS)}}} FOLDER")
    write(sys.argv[1], sys.argv[2])
