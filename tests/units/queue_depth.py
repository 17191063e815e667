#!/usr/bin/env python3
# ============================================================================
# queue_depth.py    Group queue and store depths of dwt_horz
# ============================================================================

import argparse
import sys

DRAIN_STEPS = 8

# Bands of each source (component, level): the bands whose coefficients a
# level emits together
SOURCE_BANDS = {}
for component in range(3):
    base = 8 * component
    SOURCE_BANDS[(component, 1)] = [base + 5, base + 6, base + 7]
    SOURCE_BANDS[(component, 2)] = [base + 4]
    SOURCE_BANDS[(component, 3)] = [base + 3]
    SOURCE_BANDS[(component, 4)] = [base + 2]
    SOURCE_BANDS[(component, 5)] = [base + 0, base + 1]


# ============================================================================
# Emission steps
# ============================================================================

def next_level(steps):
    """Steps of a level's outputs from the steps of its inputs."""
    count = len(steps)
    out = [steps[2 * i + 2] + 1 for i in range(count // 2 - 1)]
    out.append(steps[count - 1] + 1)
    return out


def source_steps(width):
    """Emission step of every coefficient of each source."""
    result = {}
    for component in range(3):
        if component == 0:
            steps = list(range(width))
        else:
            steps = [2 * j + component - 1 for j in range(width // 2)]
        for level in range(1, 6):
            steps = next_level(steps)
            result[(component, level)] = steps
    return result


def canonical_order(width):
    """(completion step, band, group index) of every group, in order."""
    entries = []
    for source, steps in source_steps(width).items():
        length = len(steps)
        for group in range((length + 3) // 4):
            step = steps[min(4 * group + 3, length - 1)]
            for band in SOURCE_BANDS[source]:
                entries.append((step, band, group))
    entries.sort()
    return entries


# ============================================================================
# Pipeline
# ============================================================================

def simulate(width):
    """One step a cycle. A step's completions enter the step queue at the end
    of its cycle, the head moves to the current step in the next cycle, one
    band is picked a cycle and its data is read in the cycle after the pick.
    Returns the step queue's peak occupancy, the read cycle of every group
    and the largest wait from completion to read."""
    order = canonical_order(width)
    steps = sorted({step for step, _, _ in order})
    bands_of = {}
    for step, band, group in order:
        bands_of.setdefault(step, []).append((band, group))

    queue = []
    current = []
    read = {}
    peak = 0
    pick = None
    cycle = 0
    pending = list(steps)
    while pending or queue or current or pick:
        # Data read of last cycle's pick
        if pick is not None:
            read[pick] = cycle
            pick = None

        # Pick one band of the current step
        if current:
            pick = current.pop(0)

        # Current step loads from the queue head
        if not current and queue:
            current = list(bands_of[queue.pop(0)])

        # Completions of this cycle's step
        if pending and pending[0] == cycle:
            queue.append(pending.pop(0))
        peak = max(peak, len(queue))
        cycle += 1

    wait = max(read[(band, group)] - step for step, band, group in order)
    return peak, read, wait


def backlog(width, read):
    """Most groups completed and not yet read, and the cycles from the last
    drain step to the read of the last group."""
    order = canonical_order(width)
    events = {}
    for step, band, group in order:
        events[step] = events.get(step, 0) + 1
        events[read[(band, group)]] = events.get(read[(band, group)], 0) - 1
    waiting = 0
    most = 0
    for cycle in sorted(events):
        waiting += events[cycle]
        most = max(most, waiting)
    drain = max(read.values()) - (width + DRAIN_STEPS - 1)
    return most, drain


def store_depth(width, read):
    """Entries each source needs so that no group is overwritten before it
    is read. Entry g mod depth takes the first coefficient of group g at the
    end of its step's cycle."""
    depths = {}
    for source, steps in source_steps(width).items():
        groups = (len(steps) + 3) // 4
        bands = SOURCE_BANDS[source]
        depth = 1
        while True:
            safe = True
            for group in range(groups - depth):
                first = steps[4 * (group + depth)]
                if max(read[(band, group)] for band in bands) > first:
                    safe = False
                    break
            if safe:
                break
            depth += 1
        depths[source] = depth
    return depths


# ============================================================================
# Cross-check and report
# ============================================================================

def check_against_model(widths):
    sys.path.insert(0, "model")
    try:
        import venc_model
    except ImportError:
        return "model not found, order not cross-checked"
    for width in widths:
        layout = venc_model.canonical_layout(width)
        theirs = list(zip(layout.group_step.tolist(), layout.group_band.tolist(),
                          layout.group_index.tolist()))
        if theirs != canonical_order(width):
            return f"order differs from the model at W = {width}"
    return f"order equal to the model at {len(widths)} widths"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--widths", default="64:3840:64")
    args = parser.parse_args()
    first, last, stride = (int(v) for v in args.widths.split(":"))
    widths = list(range(first, last + 1, stride))

    worst_peak = (0, 0)
    worst_wait = (0, 0)
    worst_backlog = (0, 0)
    worst_drain = (0, 0)
    worst_depth = {}
    for width in widths:
        peak, read, wait = simulate(width)
        worst_peak = max(worst_peak, (peak, width))
        worst_wait = max(worst_wait, (wait, width))
        most, drain = backlog(width, read)
        worst_backlog = max(worst_backlog, (most, width))
        worst_drain = max(worst_drain, (drain, width))
        for source, depth in store_depth(width, read).items():
            if depth > worst_depth.get(source, (0, 0))[0]:
                worst_depth[source] = (depth, width)

    print(check_against_model(widths))
    print(f"step queue peak     {worst_peak[0]:3d}  steps (W = {worst_peak[1]})")
    print(f"groups waiting      {worst_backlog[0]:3d}  (W = {worst_backlog[1]})")
    print(f"completion to read  {worst_wait[0]:3d}  cycles (W = {worst_wait[1]})")
    print(f"last read after     {worst_drain[0]:3d}  cycles past step W + 7 (W = {worst_drain[1]})")
    print("store depth by source (component, level)")
    for source in sorted(worst_depth):
        depth, width = worst_depth[source]
        print(f"  {source}  {depth}  (W = {width})")
    bits = sum(depth * 64 * len(SOURCE_BANDS[source])
               for source, (depth, _) in worst_depth.items())
    print(f"store bits          {bits}")


if __name__ == "__main__":
    main()
