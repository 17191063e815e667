# ============================================================================
# venc_model.py    Ravenna-VENC bit-exact reference model
# ============================================================================

import json
import os
import pathlib
import zlib
from dataclasses import dataclass, field

# The model does no linear algebra, so the BLAS thread pool is kept to one thread.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

CASES_FILE = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / "cases.json"

BAND_COUNT = 24
HEADER_BITS = 280
MAGNITUDE_MAX = 32767
COST_MAX = 65535
REGION_BYTES = 32768
REGION_POSITIONS = 16384
RATE_TABLE_ENTRIES = 16

REGISTER_RESET = {
    "CTRL":          0,
    "LINE_WIDTH":    3840,
    "FRAME_HEIGHT":  2160,
    "LINE_CYCLES":   8333,
    "LATENCY":       26000,
    "FS_BASE":       0,
    "RECON_WAIT":    256,
    "SLACK_LIMIT":   4096,
    "PROFILE_SHIFT": 5,
    "BAND_MODE":     0,
}


def default_candidates():
    try:
        return int(json.loads(CASES_FILE.read_text())["candidates"])
    except (OSError, KeyError, ValueError):
        return 12


# ============================================================================
# Video pattern
# ============================================================================

def mix32(v):
    v = np.asarray(v, dtype=np.uint64) & 0xFFFFFFFF
    v ^= v >> 16
    v = (v * 0x7FEB352D) & 0xFFFFFFFF
    v ^= v >> 15
    v = (v * 0x846CA68B) & 0xFFFFFFFF
    v ^= v >> 16
    return v


def pattern_line(frame, line, component, width, seed, gx, gy, gf, noise_bits):
    count = width if component == 0 else width // 2
    columns = np.arange(count, dtype=np.uint64)
    key = (((frame & 0xFF) << 24) | ((line & 0xFFF) << 12)) | (columns & 0xFFF)
    key ^= np.uint64((component << 30) ^ ((seed * 0x9E3779B9) & 0xFFFFFFFF))
    if noise_bits:
        noise = mix32(key) >> np.uint64(32 - noise_bits)
    else:
        noise = np.zeros(count, dtype=np.uint64)
    ramp = columns * (gx + component) + line * gy + frame * gf
    return ((ramp + noise) & 1023).astype(np.int64)


def pattern_frame(frame, width, height, seed, gx, gy, gf, noise_bits):
    """Y, Cb and Cr planes of one frame, 10-bit unsigned."""
    return [np.stack([pattern_line(frame, y, comp, width, seed, gx, gy, gf, noise_bits)
                      for y in range(height)])
            for comp in range(3)]


def west_word(planes, line, word):
    luma, cb, cr = (plane[line] for plane in planes)
    samples = [cb[2 * word], luma[4 * word], cr[2 * word], luma[4 * word + 1],
               cb[2 * word + 1], luma[4 * word + 2], cr[2 * word + 1], luma[4 * word + 3]]
    value = 0
    for lane, sample in enumerate(samples):
        value |= int(sample) << (10 * lane)
    return value


# ============================================================================
# Wavelet transform
# ============================================================================

def lift53(x):
    """Forward 5/3 lifting along the last axis, returns (s, d)."""
    even = x[..., 0::2]
    odd = x[..., 1::2]
    right = np.concatenate([even[..., 1:], even[..., -1:]], axis=-1)
    d = odd - ((even + right) >> 1)
    left = np.concatenate([d[..., :1], d[..., :-1]], axis=-1)
    s = even + ((left + d + 2) >> 2)
    return s, d


def unlift53(s, d):
    left = np.concatenate([d[..., :1], d[..., :-1]], axis=-1)
    even = s - ((left + d + 2) >> 2)
    right = np.concatenate([even[..., 1:], even[..., -1:]], axis=-1)
    odd = d + ((even + right) >> 1)
    x = np.empty(s.shape[:-1] + (2 * s.shape[-1],), dtype=s.dtype)
    x[..., 0::2] = even
    x[..., 1::2] = odd
    return x


def vertical(plane):
    """Low and high rows of every pair, shape (H/2, M) each."""
    low, high = lift53(plane.T)
    return low.T, high.T


def horizontal(low, high):
    """The eight bands of one component, band i at index i."""
    bands = [None] * 8
    x = low
    for level in range(1, 6):
        x, bands[6 - level] = lift53(x)
    bands[0] = x
    bands[6], bands[7] = lift53(high)
    return bands


def inverse_horizontal(bands):
    x = bands[0]
    for level in range(5, 0, -1):
        x = unlift53(x, bands[6 - level])
    return x, unlift53(bands[6], bands[7])


def inverse_vertical(low, high):
    return unlift53(low.T, high.T).T


def frame_bands(planes):
    """Level-shifted planes to 24 band arrays of shape (H/2, length)."""
    bands = []
    for plane in planes:
        low, high = vertical(np.asarray(plane, dtype=np.int64) - 512)
        bands += horizontal(low, high)
    return bands


# ============================================================================
# Emission steps and canonical order
# ============================================================================

def level_steps(input_steps):
    n = len(input_steps)
    return np.concatenate([input_steps[2::2] + 1, input_steps[n - 1:] + 1])


def band_steps(width):
    """Emission step of every coefficient, one array per band."""
    steps = []
    for comp in range(3):
        count = width if comp == 0 else width // 2
        first = np.arange(count) if comp == 0 else 2 * np.arange(count) + comp - 1
        component = [None] * 8
        x = first
        for level in range(1, 6):
            x = level_steps(x)
            component[6 - level] = x
        component[0] = x
        component[6] = component[7] = level_steps(first)
        steps += component
    return steps


@dataclass
class Layout:
    width: int
    band_lengths: list
    band_groups: list
    group_band: np.ndarray
    group_index: np.ndarray
    group_step: np.ndarray
    position_source: np.ndarray

    @property
    def groups(self):
        return len(self.group_band)

    @property
    def positions(self):
        return 4 * self.groups

    def position_band(self):
        return np.repeat(self.group_band, 4)


def canonical_layout(width):
    steps = band_steps(width)
    entries = []
    for band, band_step in enumerate(steps):
        length = len(band_step)
        for g in range((length + 3) // 4):
            entries.append((int(band_step[min(4 * g + 3, length - 1)]), band, g))
    entries.sort()
    group_step, group_band, group_index = (np.array(column) for column in zip(*entries))

    # Positions gather from the bands laid end to end, padding from one zero slot
    lengths = [len(s) for s in steps]
    offsets = np.concatenate([[0], np.cumsum(lengths)])
    padding = offsets[-1]
    source = np.empty(4 * len(entries), dtype=np.int64)
    for g, (band, index) in enumerate(zip(group_band, group_index)):
        for q in range(4):
            coefficient = 4 * index + q
            source[4 * g + q] = (offsets[band] + coefficient
                                 if coefficient < lengths[band] else padding)

    return Layout(width, lengths, [(n + 3) // 4 for n in lengths],
                  group_band, group_index, group_step, source)


def precinct_positions(bands, layout):
    """Coefficients of every precinct in canonical order, shape (H/2, 4G)."""
    pairs = bands[0].shape[0]
    joined = np.concatenate(bands + [np.zeros((pairs, 1), dtype=np.int64)], axis=1)
    return joined[:, layout.position_source]


def group_queue_figures(width):
    """Most groups completing in one step, and the most groups left
    waiting after a step in a queue that passes one group a step."""
    layout = canonical_layout(width)
    arrivals = np.bincount(layout.group_step)
    waiting = 0
    backlog = 0
    step = 0
    while step < len(arrivals) or waiting:
        waiting += int(arrivals[step]) if step < len(arrivals) else 0
        backlog = max(backlog, waiting - 1)
        waiting = max(waiting - 1, 0)
        step += 1
    return {
        "groups": layout.groups,
        "most_per_step": int(arrivals.max()),
        "backlog": backlog,
        "last_completion_step": int(layout.group_step.max()),
        "last_departure_step": step - 1,
    }


# ============================================================================
# Coefficient format
# ============================================================================

def saturate(v):
    return np.clip(v, -MAGNITUDE_MAX, MAGNITUDE_MAX)


def to_sign_magnitude(v):
    v = np.asarray(v, dtype=np.int64)
    return np.where(v < 0, 0x8000 | -v, v).astype(np.uint16)


def from_sign_magnitude(word):
    word = np.asarray(word, dtype=np.int64)
    magnitude = word & 0x7FFF
    return np.where(word & 0x8000, -magnitude, magnitude)


# ============================================================================
# Rate control
# ============================================================================

def group_counts(residuals):
    """gcli of every group: bit length of its largest magnitude."""
    largest = np.abs(residuals).reshape(-1, 4).max(axis=1)
    return sum((largest >= (1 << bit)).astype(np.int64) for bit in range(15))


def truncation(k, gain, priority):
    return min(15, max(0, k - gain) + (1 if k > priority else 0))


def band_truncations(k, bands):
    return np.array([truncation(k, gain, priority) for gain, priority in bands])


def z_code(m, predicted):
    delta = m - predicted
    return np.where(delta >= 0, 2 * delta, -2 * delta - 1)


def group_bits(counts, previous, cut):
    kept = np.maximum(counts - cut, 0)
    z = z_code(kept, np.maximum(previous - cut, 0))
    return (z + 1) + np.where(kept > 0, 4 * (kept + 1), 0)


def precinct_cost(bits):
    return min(16 * (-(-bits // 128)), COST_MAX)


def candidate_costs(counts, previous, group_band, bands, candidates):
    costs = []
    for k in range(candidates):
        cut = band_truncations(k, bands)[group_band]
        costs.append(precinct_cost(HEADER_BITS + int(group_bits(counts, previous, cut).sum())))
    return costs


def rate_table(costs):
    table = [0] * RATE_TABLE_ENTRIES
    running = 0
    for k in range(len(costs) - 1, -1, -1):
        running = max(costs[k], running)
        table[k] = running
    return table


def search(table, budget, candidates):
    low = 0
    for step in (8, 4, 2, 1):
        if table[low + step - 1] > budget:
            low += step
    return min(low, candidates - 1)


def clamp(value, low, high):
    return max(low, min(high, value))


# ============================================================================
# Precinct bitstream and reconstruction
# ============================================================================

def precinct_bits(index, k, modes, zero_starts, residuals, counts, previous, cut):
    """The precinct's bit string, header first."""
    pieces = [format(index & 0xFFF, "012b"), format(k, "04b"),
              "".join("1" if mode else "0" for mode in modes)]
    pieces += [format(start, "010b") for start in zero_starts]

    magnitudes = np.abs(residuals).reshape(-1, 4)
    signs = (residuals < 0).reshape(-1, 4)
    for g in range(len(counts)):
        gcli = int(counts[g])
        t = int(cut[g])
        kept = max(gcli - t, 0)
        z = int(z_code(kept, max(int(previous[g]) - t, 0)))
        pieces.append("1" * z + "0")
        if kept:
            for q in range(4):
                pieces.append("1" if signs[g, q] else "0")
                pieces.append(format(int(magnitudes[g, q]) >> t, f"0{kept}b"))
    return "".join(pieces)


def pack_words(bits):
    """MSB-first 128-bit words, the last one zero padded."""
    bits += "0" * (-len(bits) % 128)
    return [int(bits[i:i + 128], 2) for i in range(0, len(bits), 128)]


def dequantize(residuals, cut):
    magnitude = np.abs(residuals)
    q = magnitude >> cut
    half = np.where(cut > 0, 1 << np.maximum(cut - 1, 0), 0)
    rq = np.where(q == 0, 0, (q << cut) + half)
    return np.where(residuals < 0, -rq, rq)


# ============================================================================
# Frame store
# ============================================================================

class FrameStore:
    """16-bit values by byte address, zero where never written."""

    def __init__(self):
        self.regions = {}

    def read(self, address, count):
        region = self.regions.get(address & ~(REGION_BYTES - 1))
        if region is None:
            return np.zeros(count, dtype=np.uint16)
        first = (address % REGION_BYTES) // 2
        return region[first:first + count].copy()

    def write(self, address, values):
        base = address & ~(REGION_BYTES - 1)
        region = self.regions.setdefault(base, np.zeros(REGION_POSITIONS, dtype=np.uint16))
        first = (address % REGION_BYTES) // 2
        region[first:first + len(values)] = values


# ============================================================================
# Encoder
# ============================================================================

@dataclass
class Precinct:
    frame: int
    index: int
    candidate: int
    modes: list
    budget: int
    costs: list
    table: list
    slack: int
    words: list
    counts: np.ndarray
    written: np.ndarray
    reconstruction: np.ndarray = field(repr=False)

    @property
    def words_crc(self):
        return zlib.crc32(b"".join(word.to_bytes(16, "big") for word in self.words))

    @property
    def reconstruction_crc(self):
        if self.reconstruction is None:
            return 0
        return zlib.crc32(self.reconstruction.astype(">u2").tobytes())


def legal_latency(line_cycles, width):
    return 3 * line_cycles + 64, 4 * line_cycles - width - 64


def rows_left(index, early_line):
    """Whether the rows of pair index have left the transform when the start
    of early_line cuts the frame. They leave during line 2n+2, and those of
    the last pair in the flush pass, in the slot of line H."""
    return 2 * index + 2 < early_line


class Encoder:
    """The core from a reset on, with no reference errors. The configuration
    may change between frames, and a frame may be cut by an early line
    start."""

    def __init__(self, registers, profile, bands, candidates=None):
        self.candidates = candidates or default_candidates()
        if not 8 <= self.candidates <= 16:
            raise ValueError(f"CANDIDATES {self.candidates} outside 8 to 16")
        self.store = FrameStore()
        self.slack = 0
        self.clean = [False] * BAND_COUNT
        self.frames_started = 0
        self.width = self.height = self.fs_base = None
        self.configure(registers, profile, bands)
        self.geometry_changed = False

    def configure(self, registers, profile, bands):
        """Registers and tables written between frames, without a reset. They
        apply at the next frame start."""
        values = dict(REGISTER_RESET, **registers)
        geometry = (self.width, self.height, self.fs_base)
        self.enable = bool(values["CTRL"] & 1)
        self.pred_en = bool(values["CTRL"] & 2)
        self.width = values["LINE_WIDTH"] & 0xFFF
        self.height = values["FRAME_HEIGHT"] & 0xFFF
        self.line_cycles = values["LINE_CYCLES"] & 0xFFFF
        self.latency = values["LATENCY"] & 0xFFFF
        self.fs_base = values["FS_BASE"] & 0xFFFF8000
        self.slack_limit = values["SLACK_LIMIT"] & 0xFFFF
        self.profile_shift = values["PROFILE_SHIFT"] & 0xF
        self.band_mode = values["BAND_MODE"] & 0xFFFFFF
        profile = [profile] if isinstance(profile, int) else list(profile)
        self.profile = [value & 0xFFFF for value in (profile * 64)[:64]]
        self.bands = [(gain & 0xF, priority & 0xF) for gain, priority in bands]
        self.geometry_changed = geometry != (self.width, self.height, self.fs_base)
        self.layout = canonical_layout(self.width)

    def frame_accepted(self):
        low, high = legal_latency(self.line_cycles, self.width)
        return self.enable and low <= self.latency <= high

    def encode_frame(self, frame, planes, early_line=None):
        """The precincts of one frame. With early_line, the start of that line
        comes early and cuts the frame, and line H stands for an early frame
        start after the last line."""
        # A frame start that applies a new width, height or base clears the
        # reference flags, whether or not the frame is then encoded.
        if self.geometry_changed:
            self.clean = [False] * BAND_COUNT
            self.geometry_changed = False
        if not self.frame_accepted():
            return []

        # Reference flags at the frame start
        if self.frames_started == 0 or not self.pred_en:
            valid = [False] * BAND_COUNT
        else:
            valid = list(self.clean)
        self.clean = [bool(self.pred_en)] * BAND_COUNT
        self.frames_started += 1
        modes = [bool(self.pred_en and (self.band_mode >> b) & 1 and valid[b])
                 for b in range(BAND_COUNT)]

        coefficients = precinct_positions(frame_bands(planes), self.layout)
        previous = np.zeros(self.layout.groups, dtype=np.int64)
        precincts = []
        for index in range(self.height // 2):
            if early_line is not None and not rows_left(index, early_line):
                break
            record = self.encode_precinct(frame, index, coefficients[index], modes, previous)
            previous = record.written
            precincts.append(record)
        if early_line is not None:
            self.cut()
        return precincts

    def cut(self):
        """A cut frame. The reference becomes invalid, so every band of the
        next frame is intra, and the next frame starts with zero slack."""
        self.clean = [False] * BAND_COUNT
        self.slack = 0

    def encode_precinct(self, frame, index, coefficients, modes, previous):
        layout = self.layout
        inter = np.array(modes)[layout.position_band()]
        address = self.fs_base + REGION_BYTES * index

        # Residuals
        reference = from_sign_magnitude(self.store.read(address, layout.positions))
        reference = np.where(inter, reference, 0)
        residuals = np.where(inter, saturate(coefficients - reference), coefficients)
        counts = group_counts(residuals)

        # Costs, rate table and choice
        costs = candidate_costs(counts, previous, layout.group_band, self.bands, self.candidates)
        table = rate_table(costs)
        entry = self.profile[min(index >> self.profile_shift, 63)]
        budget = clamp(self.slack + entry, 0, 65535)
        k = search(table, budget, self.candidates)

        # Bitstream
        cut = band_truncations(k, self.bands)[layout.group_band]
        bits = precinct_bits(index, k, modes, layout.band_groups, residuals, counts, previous, cut)
        words = pack_words(bits)
        written = np.where(counts > cut, counts, 0)
        sent = 16 * len(words)
        assert sent == costs[k], (sent, costs[k])
        self.slack = clamp(self.slack + entry - sent, -self.slack_limit, self.slack_limit)

        # Reconstruction and write-back
        reconstruction = None
        if self.pred_en:
            rebuilt = dequantize(residuals, np.repeat(cut, 4))
            rebuilt = np.where(inter, saturate(reference + rebuilt), rebuilt)
            reconstruction = to_sign_magnitude(rebuilt)
            self.store.write(address, reconstruction)

        return Precinct(frame, index, k, modes, budget, costs, table, self.slack,
                        words, counts, written, reconstruction)


def run_case(case, candidates=None, encoder=None):
    """Every precinct of a case from cases.json, in output order. Given the
    encoder of the case before it, the case goes on from that one's end with
    its own configuration, as without a reset. The frames that the case
    cuts by early lines give the precincts whose rows had left."""
    registers = case["registers"]
    width = registers["LINE_WIDTH"]
    height = registers["FRAME_HEIGHT"]
    if encoder is None:
        encoder = Encoder(registers, case["profile"], case["bands"], candidates)
    else:
        encoder.configure(registers, case["profile"], case["bands"])
    cuts = early_lines(case)
    precincts = []
    for frame in range(case["frames"]):
        planes = pattern_frame(frame, width, height, case["seed"], case["gx"], case["gy"],
                               case["gf"], case["noise_bits"])
        precincts += encoder.encode_frame(frame, planes, cuts.get(frame))
    return precincts


def early_lines(case):
    """The first early line of every cut frame of a case, by frame."""
    cuts = {}
    for frame, line in case.get("early_lines", []):
        if frame in cuts or not 1 <= line <= case["registers"]["FRAME_HEIGHT"]:
            raise ValueError(f"frame {frame}: one early line a frame, from 1 to H, not {line}")
        cuts[frame] = line
    return cuts


if __name__ == "__main__":
    for width in (3840, 64):
        figures = group_queue_figures(width)
        print(f"W {width}: " + ", ".join(f"{name} {value}" for name, value in figures.items()))
    worst = {width: group_queue_figures(width) for width in range(64, 3841, 64)}
    for name in ("most_per_step", "backlog"):
        width = max(worst, key=lambda w: worst[w][name])
        print(f"largest {name} over legal widths: {worst[width][name]} at W {width}")
