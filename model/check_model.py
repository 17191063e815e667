#!/usr/bin/env python3
# ============================================================================
# check_model.py    Self-checks of the Ravenna-VENC reference model
# ============================================================================

import argparse
import json
import random
import sys

# The model is imported first because it limits numpy to one BLAS thread.
import venc_model as vm
import numpy as np

DEFAULT_BANDS = json.loads(vm.CASES_FILE.read_text())["default_bands"]


# ============================================================================
# Inverse transform
# ============================================================================

def positions_to_bands(positions, layout):
    pairs = positions.shape[0]
    joined = np.zeros((pairs, sum(layout.band_lengths) + 1), dtype=np.int64)
    joined[:, layout.position_source] = positions
    padding = joined[:, -1]
    edges = np.cumsum([0] + layout.band_lengths)
    bands = [joined[:, edges[b]:edges[b + 1]] for b in range(vm.BAND_COUNT)]
    return bands, padding


def rebuild_planes(positions, layout):
    bands, padding = positions_to_bands(positions, layout)
    planes = []
    for comp in range(3):
        low, high = vm.inverse_horizontal(bands[8 * comp:8 * comp + 8])
        planes.append(vm.inverse_vertical(low, high) + 512)
    return planes, padding


# ============================================================================
# Decoder
# ============================================================================

class BitReader:
    def __init__(self, words):
        self.bits = "".join(format(word, "0128b") for word in words)
        self.at = 0

    def read(self, count):
        if self.at + count > len(self.bits):
            raise ValueError("read past the last word")
        value = int(self.bits[self.at:self.at + count] or "0", 2)
        self.at += count
        return value

    def read_ones(self):
        end = self.bits.find("0", self.at)
        if end < 0:
            raise ValueError("z code runs past the last word")
        count = end - self.at
        self.at = end + 1
        return count


def decode_precinct(words, layout, bands, previous, store, fs_base):
    """Reconstruction of one precinct from its words alone, with the
    previous precinct's bitplane counts as side information."""
    reader = BitReader(words)
    index = reader.read(12)
    k = reader.read(4)
    modes = [bool(reader.read(1)) for _ in range(vm.BAND_COUNT)]
    zero_starts = [reader.read(10) for _ in range(vm.BAND_COUNT)]

    cut = vm.band_truncations(k, bands)
    values = np.zeros(layout.positions, dtype=np.int64)
    known_counts = np.full(layout.groups, -1, dtype=np.int64)
    for g in range(layout.groups):
        t = int(cut[layout.group_band[g]])
        z = reader.read_ones()
        delta = z // 2 if z % 2 == 0 else -(z + 1) // 2
        kept = max(int(previous[g]) - t, 0) + delta
        if kept < 0 or kept + t > 15:
            raise ValueError(f"group {g}: kept count {kept} out of range")
        if kept == 0:
            continue
        known_counts[g] = kept + t
        for q in range(4):
            negative = reader.read(1)
            level = reader.read(kept)
            magnitude = (level << t) + (1 << (t - 1) if t else 0) if level else 0
            values[4 * g + q] = -magnitude if negative else magnitude

    if reader.bits[reader.at:].count("1") or len(reader.bits) - reader.at >= 128:
        raise ValueError("padding after the last group is not a zero tail of the last word")

    address = fs_base + vm.REGION_BYTES * index
    reference = vm.from_sign_magnitude(store.read(address, layout.positions))
    position_band = layout.position_band()
    late = np.repeat(layout.group_index, 4) >= np.array(zero_starts)[position_band]
    inter = np.array(modes)[position_band]
    reference = np.where(inter & ~late, reference, 0)
    rebuilt = np.where(inter, vm.saturate(reference + values), values)
    reconstruction = vm.to_sign_magnitude(rebuilt)
    store.write(address, reconstruction)

    return {"index": index, "candidate": k, "modes": modes, "zero_starts": zero_starts,
            "counts": known_counts, "reconstruction": reconstruction}


# ============================================================================
# Checks
# ============================================================================

def sample_by_formula(frame, line, component, column, seed, gx, gy, gf, noise_bits):
    def mix(v):
        v ^= v >> 16
        v = (v * 0x7FEB352D) % 2**32
        v ^= v >> 15
        v = (v * 0x846CA68B) % 2**32
        return v ^ (v >> 16)

    key = (((frame & 0xFF) << 24) | ((line & 0xFFF) << 12) | (column & 0xFFF)) \
        ^ (component << 30) ^ ((seed * 0x9E3779B9) % 2**32)
    noise = mix(key) >> (32 - noise_bits) if noise_bits else 0
    return (column * (gx + component) + line * gy + frame * gf + noise) & 1023


def check_pattern(noise_bits, fault=False):
    """Pattern planes and west words against a scalar reading."""
    width, height, seed, gx = 256, 6, 77, 3
    lanes = [(1, 0), (0, 0), (2, 0), (0, 1), (1, 1), (0, 2), (2, 1), (0, 3)]
    for frame in (0, 1, 300):
        planes = vm.pattern_frame(frame, width, height, seed, gx, 5, 1, noise_bits)
        for line in range(height):
            for word in range(0, width // 4, 5):
                value = vm.west_word(planes, line, word)
                for lane, (component, offset) in enumerate(lanes):
                    column = (4 if component == 0 else 2) * word + offset
                    expected = sample_by_formula(frame, line, component, column, seed,
                                                 gx + (1 if fault else 0), 5, 1, noise_bits)
                    if (value >> (10 * lane)) & 1023 != expected:
                        return False, f"frame {frame} line {line} word {word} lane {lane} differs"
    return True, f"noise_bits {noise_bits}: words agree"


def lifting_by_formula(x):
    n = len(x)

    def at(t):
        return x[t] if t < n else x[n - 2]

    d = [at(2 * i + 1) - (at(2 * i) + at(2 * i + 2)) // 2 for i in range(n // 2)]
    s = [x[2 * i] + ((d[i - 1] if i else d[0]) + d[i] + 2) // 4 for i in range(n // 2)]
    return s, d


def check_lifting(length, fault=False):
    """Vector lifting against a scalar reading of the lifting equations."""
    rng = np.random.default_rng(length)
    for trial in range(200):
        x = rng.integers(-4000, 4000, size=length)
        s, d = vm.lift53(x)
        expected_s, expected_d = lifting_by_formula([int(v) for v in x])
        if fault:
            expected_s[-1] += 1
        if list(s) != expected_s or list(d) != expected_d:
            return False, f"N {length} trial {trial}: outputs differ"
    return True, f"N {length}: 200 sequences agree"


def check_transform(width, height, fault=False):
    """Forward transform and canonical order, then their inverses."""
    rng = np.random.default_rng(width + height)
    planes = [rng.integers(0, 1024, size=(height, width if comp == 0 else width // 2))
              for comp in range(3)]
    layout = vm.canonical_layout(width)
    positions = vm.precinct_positions(vm.frame_bands(planes), layout)
    if fault:
        positions[height // 4, layout.positions // 3] += 1
    rebuilt, padding = rebuild_planes(positions, layout)
    errors = sum(int(np.count_nonzero(a != b)) for a, b in zip(planes, rebuilt))
    errors += int(np.count_nonzero(padding))
    return errors == 0, f"W {width} H {height}: {errors} samples differ"


def check_layout(width, fault=False):
    """Every coefficient placed once, groups in (step, band) order."""
    layout = vm.canonical_layout(width)
    source = layout.position_source.copy()
    order = list(zip(layout.group_step, layout.group_band))
    if fault:
        order[5], order[6] = order[6], order[5]
        source[20] = source[24]
    total = sum(layout.band_lengths)
    placed = np.bincount(source[source < total], minlength=total)
    problems = []
    if not np.all(placed == 1):
        problems.append(f"{int(np.count_nonzero(placed != 1))} coefficients not placed once")
    if order != sorted(order):
        problems.append("groups out of (step, band) order")
    steps = vm.band_steps(width)
    for g, (band, index) in enumerate(zip(layout.group_band, layout.group_index)):
        last = min(4 * index + 3, layout.band_lengths[band] - 1)
        members = steps[band][4 * index:last + 1]
        if members.max() != steps[band][last] or steps[band][last] != layout.group_step[g]:
            problems.append(f"group {g} completes at the wrong step")
            break
    if width % 256 == 0 and layout.positions != 4 * width:
        problems.append(f"{layout.positions} positions, expected {4 * width}")
    return not problems, f"W {width}: " + ("; ".join(problems) or f"{layout.groups} groups")


def check_decode(case, fault=False):
    """Decode every coded precinct and compare with the model."""
    registers = case["registers"]
    precincts = vm.run_case(case)
    encoder = vm.Encoder(registers, case["profile"], case["bands"])
    layout = encoder.layout
    if fault:
        target = precincts[len(precincts) // 2]
        target.words[len(target.words) // 2] ^= 1 << 77

    store = vm.FrameStore()
    previous = np.zeros(layout.groups, dtype=np.int64)
    for record in precincts:
        if record.index == 0:
            previous = np.zeros(layout.groups, dtype=np.int64)
        where = f"frame {record.frame} precinct {record.index}"
        try:
            decoded = decode_precinct(record.words, layout, encoder.bands, previous,
                                      store, encoder.fs_base)
        except ValueError as error:
            return False, f"{where}: {error}"
        if decoded["index"] != record.index or decoded["candidate"] != record.candidate:
            return False, f"{where}: header differs"
        if decoded["modes"] != record.modes or decoded["zero_starts"] != layout.band_groups:
            return False, f"{where}: band modes or zero starts differ"
        known = decoded["counts"] >= 0
        if np.any(decoded["counts"][known] != record.counts[known]):
            return False, f"{where}: bitplane counts differ"
        if 16 * len(record.words) != record.costs[record.candidate]:
            return False, f"{where}: sent bytes differ from the cost"
        if record.reconstruction is not None and \
                np.any(decoded["reconstruction"] != record.reconstruction):
            count = int(np.count_nonzero(decoded["reconstruction"] != record.reconstruction))
            return False, f"{where}: {count} reconstructed positions differ"
        previous = np.maximum(decoded["counts"], 0)
    return True, f"{len(precincts)} precincts, candidates " + \
        "".join(f"{record.candidate:x}" for record in precincts)


def same_precincts(found, expected):
    """The first precinct of found that differs from expected, or None."""
    for mine, theirs in zip(found, expected):
        if (mine.frame, mine.index, mine.words, mine.reconstruction_crc) != \
                (theirs.frame, theirs.index, theirs.words, theirs.reconstruction_crc):
            return f"frame {mine.frame} precinct {mine.index}"
    if len(found) != len(expected):
        return f"{len(found)} precincts against {len(expected)}"
    return None


def check_cut(case, cut_frame, early_line, kept_by_fault, fault=False):
    """A frame cut by an early line: the precincts whose rows had left are
    those of the uncut frame, and the later frames are those of a fresh core,
    whose reference is invalid and whose slack is zero. The wrong input is a
    cut that keeps the slack or the reference flags."""
    registers = case["registers"]
    height = registers["FRAME_HEIGHT"]
    planes = [vm.pattern_frame(frame, registers["LINE_WIDTH"], height, case["seed"], case["gx"],
                               case["gy"], case["gf"], case["noise_bits"])
              for frame in range(case["frames"])]

    uncut = vm.Encoder(registers, case["profile"], case["bands"])
    whole = [uncut.encode_frame(frame, planes[frame]) for frame in range(cut_frame + 1)]

    encoder = vm.Encoder(registers, case["profile"], case["bands"])
    for frame in range(cut_frame):
        encoder.encode_frame(frame, planes[frame])
    kept = encoder.encode_frame(cut_frame, planes[cut_frame], early_line)
    if fault and kept_by_fault == "slack":
        encoder.slack = kept[-1].slack
    elif fault:
        encoder.clean = [True] * vm.BAND_COUNT
    after = [record for frame in range(cut_frame + 1, case["frames"])
             for record in encoder.encode_frame(frame, planes[frame])]

    fresh = vm.Encoder(registers, case["profile"], case["bands"])
    expected = [record for frame in range(cut_frame + 1, case["frames"])
                for record in fresh.encode_frame(frame, planes[frame])]

    rows_left = (early_line - 1) // 2
    where = f"cut at line {early_line} of frame {cut_frame}"
    if len(kept) != rows_left:
        return False, f"{where}: {len(kept)} precincts kept, the rows of {rows_left} had left"
    if kept[-1].slack == 0:
        return False, f"{where}: the slack is already 0 at the cut, so zero slack is not tested"
    problem = same_precincts(kept, whole[cut_frame][:rows_left])
    if problem:
        return False, f"{where}: {problem} differs from the uncut frame"
    problem = same_precincts(after, expected)
    if problem:
        return False, f"{where}: {problem} differs from a core with no reference and zero slack"
    return True, f"{where}: {len(kept)} precincts kept, {len(after)} after it as from a fresh core"


def linear_search(table, budget, candidates):
    for k in range(candidates):
        if table[k] <= budget:
            return k
    return candidates - 1


def check_search(candidates, fault=False, trials=20000):
    """Binary search of the rate table against a linear search."""
    rng = random.Random(candidates)
    for trial in range(trials):
        costs = [16 * rng.randint(1, 4096) for _ in range(candidates)]
        table = vm.rate_table(costs)
        if fault:
            table = costs + [0] * (vm.RATE_TABLE_ENTRIES - candidates)
        near = rng.choice(costs)
        budget = rng.choice([rng.randint(0, 65535), near, max(near - 1, 0)])
        found = vm.search(table, budget, candidates)
        expected = linear_search(table, budget, candidates)
        if found != expected:
            return False, f"K {candidates} trial {trial}: binary {found}, linear {expected}"
    return True, f"K {candidates}: {trials} tables agree"


# ============================================================================
# Main
# ============================================================================

def decode_case(width, height, frames, pred_en, profile):
    return {
        "frames": frames, "seed": 7, "gx": 5, "gy": 3, "gf": 2, "noise_bits": 6,
        "registers": {"CTRL": 1 | (2 if pred_en else 0), "BAND_MODE": 0xF3FFFF,
                      "LINE_WIDTH": width, "FRAME_HEIGHT": height,
                      "LINE_CYCLES": 4400, "LATENCY": 13480, "FS_BASE": 0x00100000,
                      "SLACK_LIMIT": 2048, "PROFILE_SHIFT": 1},
        "profile": profile, "bands": DEFAULT_BANDS,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--faults", action="store_true",
                        help="also run every check on a deliberately wrong input")
    arguments = parser.parse_args()

    varied = [100 * (i % 7) + 150 for i in range(64)]
    checks = [
        ("pattern", lambda fault: check_pattern(0, fault)),
        ("pattern", lambda fault: check_pattern(5, fault)),
        ("lifting", lambda fault: check_lifting(2, fault)),
        ("lifting", lambda fault: check_lifting(120, fault)),
        ("transform", lambda fault: check_transform(64, 8, fault)),
        ("transform", lambda fault: check_transform(3840, 16, fault)),
        ("transform", lambda fault: check_transform(192, 2160, fault)),
        ("layout", lambda fault: check_layout(64, fault)),
        ("layout", lambda fault: check_layout(384, fault)),
        ("layout", lambda fault: check_layout(3840, fault)),
        ("decode", lambda fault: check_decode(decode_case(256, 16, 3, True, varied), fault)),
        ("decode", lambda fault: check_decode(decode_case(3840, 8, 2, True, 2000), fault)),
        ("decode", lambda fault: check_decode(decode_case(64, 8, 2, False, 64), fault)),
        ("cut", lambda fault: check_cut(decode_case(256, 16, 4, True, varied), 1, 9, "slack", fault)),
        ("cut", lambda fault: check_cut(decode_case(64, 8, 3, True, 120), 0, 8, "reference", fault)),
        ("search", lambda fault: check_search(8, fault)),
        ("search", lambda fault: check_search(12, fault)),
        ("search", lambda fault: check_search(16, fault)),
    ]

    failures = 0
    for name, check in checks:
        passed, detail = check(False)
        failures += not passed
        print(f"{name:10s} {'pass' if passed else 'FAIL':6s} {detail}")
    if arguments.faults:
        print("deliberately wrong inputs, every check must fail:")
        for name, check in checks:
            passed, detail = check(True)
            failures += passed
            print(f"{name:10s} {'FAIL' if not passed else 'pass':6s} {detail}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
