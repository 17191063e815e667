# =============================================================================
# unit_picture.py    Placed cells coloured by top-level unit
# =============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# -----------------------------------------------------------------------------
# Units, in the order of the data flow
# -----------------------------------------------------------------------------
UNITS = [
    ("u_vin_capture", 0x1f78b4),
    ("u_vin_fifo",    0x8cc4e8),
    ("u_dwt_vert",    0x0f8b8d),
    ("u_dwt_horz",    0x33a02c),
    ("u_tpred",       0x9acd32),
    ("u_pbuf",        0xffd000),
    ("u_rate_cost",   0xff7f00),
    ("u_rate_select", 0xfdbf6f),
    ("u_coder",       0xe31a1c),
    ("u_cs_out",      0xf781bf),
    ("u_axi_master",  0x8e6cc0),
    ("u_regs",        0x8c510a),
]
UNIT_NAMES = [name for name, colour in UNITS]

CLOCK_LABEL       = "clock tree and resets"
CLOCK_COLOUR      = 0x8c8c8c
UNASSIGNED_LABEL  = "unassigned"
UNASSIGNED_COLOUR = 0xd0d0d0
MACRO_FILL        = 0xf4f4f4
BACKGROUND        = 0xffffff
INK               = 0x202020

MACRO_LABELS = {
    "u_dwt_vert.u_line0.u_macro":     "line 0",
    "u_dwt_vert.u_line1.u_macro":     "line 1",
    "u_dwt_vert.u_line2.u_macro":     "line 2",
    "u_pbuf.u_bank0.u_macro":         "bank 0",
    "u_pbuf.u_bank1.u_macro":         "bank 1",
    "u_pbuf.u_bank2.u_macro":         "bank 2",
    "u_pbuf.u_bank3.u_macro":         "bank 3",
    "u_tpred.u_prefetch.u_macro":     "prefetch",
    "u_coder.u_writeback.u_macro":    "write-back",
    "u_rate_cost.u_counts.u_macro":   "counts",
    "u_rate_select.u_table.u_macro":  "rate table",
    "u_vin_fifo.u_word_lo.u_macro":   "FIFO lo",
    "u_vin_fifo.u_word_hi.u_macro":   "FIFO hi",
}

PORT_SIDES = {
    "west":  "video in",
    "east":  "coded stream",
    "north": "AXI",
    "south": "registers",
}

# Nets with more pins than this (clocks, resets, scan enable, wide selects)
# would tie unrelated units together and cast no votes. Scan connections
# follow the placement across units and are skipped as well.
MAX_VOTE_PINS = 32
SCAN_PINS = {"SI", "SE"}

# Sizes in microns of the layout
TEXT_SIZE     = 6.0
MACRO_TEXT    = 5.0
PORT_GAP      = 3.0
LEGEND_GAP    = 10.0
LEGEND_ROW    = 10.0
LEGEND_COLUMN = 90.0

# Advance of one character of the picture's font, in text heights
CHARACTER_WIDTH = 0.75


def fail(message):
    sys.exit(f"unit_picture: {message}")


# -----------------------------------------------------------------------------
# LEF: sites, and the class and size of every master
# -----------------------------------------------------------------------------
def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        name = None
        kind = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) > 1:
                    name, kind = words[1], words[0]
                    if kind == "MACRO":
                        masters[name] = {"class": None, "size": None}
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif name and words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                    if kind == "SITE":
                        sites[name] = size
                    elif masters[name]["size"] is None:
                        masters[name]["size"] = size
                elif name and kind == "MACRO" and words[0] == "CLASS" and masters[name]["class"] is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
    return masters, sites


# -----------------------------------------------------------------------------
# DEF: units, rows, pins, components and the pins of every net
# -----------------------------------------------------------------------------
PLACEMENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PIN_PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    design = {"units": None, "rows": [], "pins": [], "components": {}, "nets": []}
    section = None
    statement = []
    net = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue

            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design["units"] = int(words[3])
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue

            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            if section in ("COMPONENTS", "PINS"):
                statement.append(line.strip())
                if not line.rstrip().endswith(";"):
                    continue
                body = " ".join(statement)
                statement = []
                if section == "COMPONENTS":
                    match = PLACEMENT.match(body)
                    if match is None:
                        fail(f"unparsed component: {body[:120]}")
                    name, master, status, x, y, orient = match.groups()
                    if status != "UNPLACED":
                        design["components"][name] = (master, int(x), int(y), orient)
                else:
                    match = PIN_PLACEMENT.search(body)
                    if match and "+ USE POWER" not in body and "+ USE GROUND" not in body:
                        design["pins"].append((body.split()[1], int(match.group(1)), int(match.group(2))))
                continue

            # The pins of a net come before its first "+". The routing after
            # it is read only for the net's use.
            if words[0] == "-":
                net = {"name": words[1], "use": "SIGNAL", "pins": [], "open": True}
                design["nets"].append(net)
                line = line.split("-", 1)[1].split(None, 1)[1] if len(words) > 2 else ""
            if net is None:
                fail(f"unparsed net line: {line.strip()[:120]}")
            if net["open"]:
                head, plus, _ = line.partition("+")
                net["pins"] += CONNECTION.findall(head)
                if plus:
                    net["open"] = False
            if "USE" in line:
                use = re.search(r"\+\s+USE\s+(\w+)", line)
                if use:
                    net["use"] = use.group(1)
            if line.rstrip().endswith(";"):
                net = None

    if design["units"] is None:
        fail(f"no UNITS DISTANCE MICRONS in {path}")
    if not design["components"]:
        fail(f"no placed components in {path}")
    if not design["nets"]:
        fail(f"no nets in {path}")
    return design


def core_box(rows, sites, units):
    core = db.Box()
    for words in rows:
        site, x, y = words[2], int(words[3]), int(words[4])
        if site not in sites:
            fail(f"row site {site} not in the LEF files")
        count_x, count_y, step_x, step_y = 1, 1, 0, 0
        if "DO" in words:
            at = words.index("DO")
            count_x, count_y = int(words[at + 1]), int(words[at + 3])
        if "STEP" in words:
            at = words.index("STEP")
            step_x, step_y = int(words[at + 1]), int(words[at + 2])
        width, height = (round(value * units) for value in sites[site])
        core += db.Box(x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height)
    if core.empty():
        fail("no rows in the DEF")
    return core


def unit_prefix(name):
    prefix = name.split(".", 1)[0]
    return prefix if prefix in UNIT_NAMES else None


def label_lines(label, length, breadth):
    lines = [label]
    size = min(MACRO_TEXT, 0.9 * length / (CHARACTER_WIDTH * len(label)), 0.6 * breadth)
    if size < MACRO_TEXT and " " in label:
        words = label.split()
        split = min(MACRO_TEXT, 0.9 * length / (CHARACTER_WIDTH * max(len(word) for word in words)),
                    0.6 * breadth / len(words))
        if split > size:
            lines, size = words, split
    return "\n".join(lines), size


def majority(tally):
    return max(tally, key=lambda unit: (tally[unit], -UNIT_NAMES.index(unit)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()
    if not args.lef:
        fail("no --lef given")

    masters, sites = read_lefs(args.lef)
    design = read_def(args.def_file)
    units = design["units"]

    # -------------------------------------------------------------------------
    # Sort the components
    # -------------------------------------------------------------------------
    boxes = {}
    macros = []
    logic = []
    clock = set()
    for name, (master, x, y, orient) in design["components"].items():
        if master not in masters or masters[master]["size"] is None:
            fail(f"master {master} of {name} not in the LEF files")
        kind = masters[master]["class"] or ""
        width, height = (round(value * units) for value in masters[master]["size"])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if kind.startswith("CORE SPACER") or kind.startswith("CORE WELLTAP") or kind.startswith("ENDCAP"):
            continue
        boxes[name] = db.Box(x, y, x + width, y + height)

        top_instance = name.split(".", 1)[0]
        if kind.startswith("BLOCK"):
            macros.append(name)
        elif name.startswith(("clkbuf_", "clkleaf_", "scan_delay_")):
            clock.add(name)
        elif "." in name and top_instance.startswith("u_") and top_instance not in UNIT_NAMES:
            # clock muxes and reset synchronizers at the top level
            clock.add(name)
        else:
            logic.append(name)

    # -------------------------------------------------------------------------
    # Units from the cell names
    # -------------------------------------------------------------------------
    unit_of = {}
    for name in macros + logic:
        unit = unit_prefix(name)
        if unit:
            unit_of[name] = unit
    missing = [name for name in macros if name not in unit_of]
    if missing:
        fail("macros outside the units: " + ", ".join(missing))
    named = sum(1 for name in logic if name in unit_of)

    # -------------------------------------------------------------------------
    # Units from hierarchical net names
    # -------------------------------------------------------------------------
    votes = defaultdict(Counter)
    for net in design["nets"]:
        unit = unit_prefix(net["name"])
        if unit is None or net["use"] not in ("SIGNAL", "TIEOFF"):
            continue
        for cell, pin in net["pins"]:
            if cell in boxes and cell not in unit_of and cell not in clock:
                votes[cell][unit] += 1
    for cell, tally in votes.items():
        unit_of[cell] = majority(tally)
    by_nets = len(votes)

    # -------------------------------------------------------------------------
    # Units by majority of the neighbours
    # -------------------------------------------------------------------------
    open_cells = set(name for name in logic if name not in unit_of)
    vote_nets = []
    for net in design["nets"]:
        if net["use"] not in ("SIGNAL", "TIEOFF") or len(net["pins"]) > MAX_VOTE_PINS:
            continue
        cells = [cell for cell, pin in net["pins"] if cell in boxes and pin not in SCAN_PINS]
        if len(cells) > 1:
            vote_nets.append(cells)

    # Each pass votes with the units of the pass before, so the result does
    # not depend on the order of the nets in the DEF.
    by_neighbours = 0
    passes = 0
    while open_cells:
        votes = defaultdict(Counter)
        for cells in vote_nets:
            tally = Counter(unit_of[cell] for cell in cells if cell in unit_of)
            if not tally:
                continue
            for cell in cells:
                if cell in open_cells:
                    votes[cell].update(tally)
        if not votes:
            break
        for cell, tally in votes.items():
            unit_of[cell] = majority(tally)
            open_cells.discard(cell)
        by_neighbours += len(votes)
        passes += 1
    unassigned = len(open_cells)

    # -------------------------------------------------------------------------
    # Layout: one layer per unit
    # -------------------------------------------------------------------------
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("venc_units")
    unit_layer = {unit: layout.layer(index + 1, 0) for index, unit in enumerate(UNIT_NAMES)}
    clock_layer = layout.layer(20, 0)
    unassigned_layer = layout.layer(21, 0)
    macro_layer = layout.layer(30, 0)
    core_layer = layout.layer(31, 0)
    text_layer = layout.layer(32, 0)

    for name in logic:
        layer = unit_layer[unit_of[name]] if name in unit_of else unassigned_layer
        top.shapes(layer).insert(boxes[name])
    for name in clock:
        top.shapes(clock_layer).insert(boxes[name])

    def microns(value):
        return round(value * units)

    def add_text(string, x, y, size, rotated=False, halign=db.Text.HAlignCenter, valign=db.Text.VAlignCenter):
        rotation = db.Trans.R90 if rotated else db.Trans.R0
        text = db.Text(string, db.Trans(rotation, db.Point(x, y)))
        text.size = microns(size)
        text.halign = halign
        text.valign = valign
        top.shapes(text_layer).insert(text)

    # Core and macros
    core = core_box(design["rows"], sites, units)
    top.shapes(core_layer).insert(core)

    for name in macros:
        box = boxes[name]
        top.shapes(macro_layer).insert(box)
        label = MACRO_LABELS.get(name, name.split(".")[1] if "." in name else name)
        rotated = box.height() > 1.5 * box.width()
        length, breadth = (box.height(), box.width()) if rotated else (box.width(), box.height())
        label, size = label_lines(label, length / units, breadth / units)
        add_text(label, box.center().x, box.center().y, size, rotated=rotated)

    # Port sides, at the middle of the pins on each side
    side_pins = defaultdict(list)
    for name, x, y in design["pins"]:
        distance = {
            "west": abs(x - core.left), "east": abs(core.right - x),
            "south": abs(y - core.bottom), "north": abs(core.top - y),
        }
        side = min(distance, key=distance.get)
        side_pins[side].append(y if side in ("west", "east") else x)
    gap = microns(PORT_GAP)
    for side, label in PORT_SIDES.items():
        spots = side_pins.get(side)
        if not spots:
            continue
        middle = (min(spots) + max(spots)) // 2
        if side == "west":
            add_text(label, core.left - gap, middle, TEXT_SIZE, rotated=True, valign=db.Text.VAlignBottom)
        elif side == "east":
            add_text(label, core.right + gap, middle, TEXT_SIZE, rotated=True, valign=db.Text.VAlignTop)
        elif side == "north":
            add_text(label, middle, core.top + gap, TEXT_SIZE, valign=db.Text.VAlignBottom)
        else:
            add_text(label, middle, core.bottom - gap, TEXT_SIZE, valign=db.Text.VAlignTop)

    # Legend, one column per stage of the data flow
    entries = [(unit, unit_layer[unit]) for unit in UNIT_NAMES] + [(CLOCK_LABEL, clock_layer)]
    if unassigned:
        entries.append((UNASSIGNED_LABEL, unassigned_layer))
    legend_top = core.bottom - microns(PORT_GAP + TEXT_SIZE + LEGEND_GAP)
    swatch = microns(TEXT_SIZE)
    last_width = 1.4 * TEXT_SIZE + CHARACTER_WIDTH * TEXT_SIZE * max(len(label) for label, layer in entries[12:])
    column_width = min(LEGEND_COLUMN, (core.width() / units - last_width) / 3)
    legend_bottom = legend_top
    for index, (label, layer) in enumerate(entries):
        column, row = divmod(index, 4)
        x = core.left + microns(column * column_width)
        y = legend_top - microns(row * LEGEND_ROW)
        top.shapes(layer).insert(db.Box(x, y - swatch, x + swatch, y))
        add_text(label, x + swatch + microns(2.0), y - swatch // 2, TEXT_SIZE, halign=db.Text.HAlignLeft)
        legend_bottom = min(legend_bottom, y - swatch)

    # -------------------------------------------------------------------------
    # Drawing
    # -------------------------------------------------------------------------
    view = lay.LayoutView()
    view.set_config("background-color", f"#{BACKGROUND:06x}")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", f"#{INK:06x}")
    view.show_layout(layout, False)
    view.max_hier()

    colour = {unit_layer[unit]: value for unit, value in UNITS}
    colour[clock_layer] = CLOCK_COLOUR
    colour[unassigned_layer] = UNASSIGNED_COLOUR
    colour[macro_layer] = MACRO_FILL
    solid = 0
    hollow = 1
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current().dup()
        layer = layout.layer(properties.source_layer, properties.source_datatype)
        if layer in colour:
            properties.fill_color = colour[layer]
            properties.frame_color = INK if layer == macro_layer else colour[layer]
            properties.dither_pattern = solid
        elif layer == core_layer:
            properties.fill_color = INK
            properties.frame_color = INK
            properties.dither_pattern = hollow
        else:
            # The view marks the origin of every text with a dot in the
            # frame colour, which the background colour hides.
            properties.fill_color = INK
            properties.frame_color = BACKGROUND
            properties.dither_pattern = hollow
        view.set_layer_properties(iterator, properties)
        iterator.next()

    margin = microns(PORT_GAP + TEXT_SIZE + 4.0)
    area = db.Box(core.left - margin, legend_bottom - microns(4.0), core.right + margin, core.top + margin)
    area = area.to_dtype(layout.dbu)
    height = round(args.width * area.height() / area.width())
    line_width = max(1, round(args.width / 800))
    view.save_image_with_options(args.out, args.width, height, line_width, 2, 0, area, False)

    print(f"unit_picture: {len(logic)} cells, {named} named, {by_nets} by net names, "
          f"{by_neighbours} by neighbours in {passes} passes, {unassigned} unassigned, "
          f"{len(clock)} clock and reset cells in grey, {len(macros)} macros, wrote {args.out}")

if __name__ == "__main__":
    main()
