#!/usr/bin/env python3
# ============================================================================
# layout_picture.py : placed or routed layout coloured by unit
# ============================================================================
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import read_def, unescape  # noqa: E402

# ----------------------------------------------------------------------------
# Units of each level
# ----------------------------------------------------------------------------
# Rules are tried in order and the first match wins. Registers, clock gates,
# macros and the cells of the clock trees keep such names. Every other cell
# gets its unit from its connections (see assign_by_connection).
#
# The engine's scan ports run straight to the slices' scan pins in the RTL,
# and the buffers that the flow puts on them reach no named cell. Such cells
# and wires take the unit of the ports and block pins that a pin rule names
# (see assign_by_pins).
LEVELS = {
    "agg_engine": {
        "units": [
            # unit               colour     required  rule
            ("ingress",          "#4e79a7", True,     r"^u_ingress\."),
            ("slot state",       "#59a14f", True,     r"^u_slot_state\."),
            ("dispatch",         "#f28e2b", True,     r"^u_dispatch\."),
            ("collector",        "#b07aa1", True,     r"^u_collector\."),
            ("register map",     "#9c755f", True,     r"^u_registers\."),
            ("ring node",        "#e15759", True,     r"^u_ring\."),
            ("clock and reset",  "#edc948", True,     r"^(clkbuf_|slice_clock_|clock_balance|u_core_reset_)"),
            ("scan",             "#76b7b2", False,    None),
            ("spares",           "#000000", False,    r"^spare_g\d+_"),
        ],
        "pins": [
            # unit               rule
            ("scan",             r"^scan_(in|out|en)\b"),
        ],
        "block":  "agg_slice",
        "clock":  "clock and reset",
        "scale":  4.0,
        "text":   7.0,
        "bar":    50,
        "legend": "east",
    },
    "agg_slice": {
        "units": [
            ("lane 0",            "#4e79a7", True,    r"^g_lane\[0\]\."),
            ("lane 1",            "#59a14f", True,    r"^g_lane\[1\]\."),
            ("lane 2",            "#f28e2b", True,    r"^g_lane\[2\]\."),
            ("lane 3",            "#b07aa1", True,    r"^g_lane\[3\]\."),
            ("request",           "#76b7b2", True,    r"^s[01]_(data|input)\["),
            ("forwarding",        "#e15759", True,    r"^(s2_(operand|addend)|written_(sum|row)|result_row)"),
            ("control and clock", "#edc948", True,
             r"^(s\d_(valid|row|emit|accumulate)|result_(valid|emit)|written_valid|u_gate_|clkbuf_)"),
            ("response",          "#9c755f", True,    r"^rsp_"),
            ("macros",            "#9d9d9d", True,    r"^g_macro\["),
            ("spares",            "#000000", False,   r"^spare_g\d+_"),
        ],
        "block":  None,
        "clock":  "control and clock",
        "scale":  16.0,
        "text":   2.6,
        "bar":    10,
        "legend": "south",
    },
}

UNASSIGNED           = ("unassigned", "#ff00ff")
UNASSIGNED_SHARE_MAX = 1.0
PHYSICAL_CLASSES     = {"SPACER", "WELLTAP", "ENDCAP"}
HIGHLIGHT            = ("highlighted", "#ff1f1f")
WINDOW_PIXELS        = 1600
BAR_LENGTHS          = (0.5, 1, 2, 5, 10, 20, 50, 100)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_masters(paths):
    masters = {}
    for path in paths:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master, pin = words[1], None
                masters[master] = {"size": (0.0, 0.0), "class": [], "outputs": set()}
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[master]["class"] = words[1:]
            elif words[0] == "SIZE" and len(words) >= 4:
                masters[master]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                masters[master]["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] in (pin, master):
                if words[1] == master:
                    master = None
                pin = None
    return masters


def read_wires(path):
    """Straight wire segments of every routed net, and the clock nets."""
    text = Path(path).read_text()
    section = text[text.index("\nNETS"):text.index("END NETS")]
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    wires = {}
    clocks = set()
    for statement in section.split(";")[1:]:
        name = re.search(r"-\s+(\S+)", statement)
        if not name:
            continue
        net = unescape(name.group(1))
        if re.search(r"\+\s+USE\s+CLOCK", statement):
            clocks.add(net)
        routed = re.search(r"\+\s+(?:ROUTED|FIXED|COVER)\s", statement)
        if not routed:
            continue
        segments = []
        for part in re.split(r"\bNEW\b", statement[routed.end():]):
            previous = None
            for x, y in point.findall(part):
                here = (int(x) if x != "*" else previous[0], int(y) if y != "*" else previous[1])
                if previous and here != previous:
                    segments.append((previous, here))
                previous = here
        wires[net] = segments
    return wires, clocks


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
def assign_by_name(cells, units):
    rules = [(name, re.compile(rule)) for name, _, _, rule in units if rule]
    unit = {}
    for cell in cells:
        for name, rule in rules:
            if rule.search(cell):
                unit[cell] = name
                break
    return unit


def majority(count, order):
    return min(count, key=lambda name: (-count[name], order.index(name))) if count else None


def assign_by_connection(cells, unit, drivers, loads, order):
    """Gives each remaining cell the unit that most of its loads have, round
    by round, so that logic joins the nearest named registers that it feeds.
    Cells that feed only ports or blocks, such as output buffers, then take
    the unit that most of their drivers have, and a last pass by loads takes
    up the cells that feed those. Ties go to the unit listed first. Returns
    the cells left without a unit."""
    outputs = defaultdict(list)
    inputs = defaultdict(list)
    for net, members in drivers.items():
        for cell in members:
            outputs[cell].append(net)
    for net, members in loads.items():
        for cell in members:
            inputs[cell].append(net)

    open_cells = [cell for cell in cells if cell not in unit]
    for nets, neighbours in ((outputs, loads), (inputs, drivers), (outputs, loads)):
        while open_cells:
            found = {}
            for cell in open_cells:
                count = Counter(unit[other] for net in nets[cell] for other in neighbours.get(net, ()) if other in unit)
                if count:
                    found[cell] = majority(count, order)
            if not found:
                break
            unit.update(found)
            open_cells = [cell for cell in open_cells if cell not in found]
    return open_cells


def pin_units(nets, blocks, rules):
    """Units of the ports and block pins on each net that a pin rule names."""
    rules = [(name, re.compile(rule)) for name, rule in rules]
    units = defaultdict(Counter)
    for net, ends in nets.items():
        for instance, pin in ends:
            if instance == "PIN" or instance in blocks:
                name = next((name for name, rule in rules if rule.search(pin)), None)
                if name:
                    units[net][name] += 1
    return units


def assign_by_pins(open_cells, unit, nets_of, members, pins, order):
    """Gives each cell still open the unit of the named ports and block pins
    on its nets, and then of the cells that this gave a unit, round by round,
    so that a chain of buffers from a port to a block pin takes the pins'
    unit. Cells that the other rules placed count for nothing here. Returns
    the cells left without a unit."""
    found_here = set()
    while open_cells:
        found = {}
        for cell in open_cells:
            count = Counter()
            for net in nets_of[cell]:
                count.update(pins.get(net, {}))
                count.update(unit[other] for other in members[net] if other in found_here)
            if count:
                found[cell] = majority(count, order)
        if not found:
            break
        unit.update(found)
        found_here.update(found)
        open_cells = [cell for cell in open_cells if cell not in found]
    return open_cells


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------
def mix(colour, target, share):
    value = int(colour[1:], 16)
    channels = [(value >> shift) & 0xff for shift in (16, 8, 0)]
    mixed = [round(part + (target - part) * share) for part in channels]
    return (mixed[0] << 16) | (mixed[1] << 8) | mixed[2]


def component_box(entry, masters, dbu):
    master, x, y, orient = entry
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + round(width * dbu), y + round(height * dbu))


def add_text(shapes, text, x, y, height_um, dbu):
    generator = db.TextGenerator.default_generator()
    shapes.insert(generator.text(text, 1.0 / dbu, height_um / generator.dheight()).moved(x, y))


def text_width(text, height):
    return round(0.75 * len(text) * height)


def place_labels(cells, height, frame, avoid):
    """Puts the name of each cell two text heights east or else west of it,
    on the nearest line where it clears the marked cells, the boxes to avoid
    and the names placed before it. Returns the name, its box and the cell's
    box."""
    taken = [box.enlarged(height, height) for _, box in cells] + avoid
    step = round(1.4 * height)
    shifts = [0] + [sign * count for count in range(1, 60) for sign in (-1, 1)]
    labels = []
    for name, box in sorted(cells, key=lambda item: (-item[1].top, item[1].left)):
        width = text_width(name, height)
        middle = box.center().y - height // 2
        candidates = [db.Box(x, middle + shift * step, x + width, middle + shift * step + height)
                      for shift in shifts for x in (box.right + 2 * height, box.left - 2 * height - width)]
        label = next((candidate for candidate in candidates if frame.contains(candidate.p1)
                      and frame.contains(candidate.p2) and not any(candidate.touches(other) for other in taken)),
                     candidates[0])
        taken.append(label.enlarged(height // 2, height // 2))
        labels.append((name, label, box))
    return labels


def main():
    parser = argparse.ArgumentParser(description="Picture of a placed or routed level coloured by unit")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--wires", action="store_true", help="draw the routed wires")
    parser.add_argument("--scale", type=float, help="pixels per micron")
    parser.add_argument("--text", type=float, help="legend text height in microns")
    parser.add_argument("--merge", type=float, default=0.0, help="merge distance of cells in microns")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="draw only this area, in microns")
    parser.add_argument("--highlight", help="instances to mark with their nets, one a line")
    parser.add_argument("--name", help="name of the level in the legend, if not that of --level")
    arguments = parser.parse_args()
    level = LEVELS[arguments.level]
    order = [name for name, *_ in level["units"]] + [UNASSIGNED[0]]

    for path in [path for path in (arguments.def_file, arguments.highlight) if path] + arguments.lef:
        if not Path(path).is_file():
            print(f"picture: FAIL, {path} is missing")
            return 1
    try:
        masters = read_masters(arguments.lef)
        design = read_def(arguments.def_file)
        wires, clocks = read_wires(arguments.def_file) if arguments.wires or arguments.highlight else ({}, set())
    except (OSError, ValueError, AttributeError, IndexError) as error:
        print(f"picture: FAIL, {arguments.def_file} or a LEF is unreadable ({error})")
        return 1
    dbu = design["dbu"]
    unknown = sorted({entry[0] for entry in design["components"].values()} - set(masters))
    if unknown:
        print(f"picture: FAIL, {len(unknown)} masters without a LEF view, such as {unknown[0]}")
        return 1

    # Window
    die = db.Box(*design["die"])
    window = None
    if arguments.window:
        x0, y0, x1, y1 = arguments.window
        bounds = f"{x0:g} {y0:g} {x1:g} {y1:g}"
        window = db.Box(round(x0 * dbu), round(y0 * dbu), round(x1 * dbu), round(y1 * dbu))
        if x1 <= x0 or y1 <= y0:
            print(f"picture: FAIL, the window {bounds} is empty")
            return 1
        if (window & die).area() == 0:
            print(f"picture: FAIL, the window {bounds} lies outside the die "
                  f"({' '.join(f'{value / dbu:g}' for value in design['die'])})")
            return 1

    # Highlighted cells and their nets
    highlight = []
    if arguments.highlight:
        for line in Path(arguments.highlight).read_text().splitlines():
            words = line.split()
            if words and not words[0].startswith("#") and unescape(words[0]) not in highlight:
                highlight.append(unescape(words[0]))
        missing = [name for name in highlight if name not in design["components"]]
        if not highlight:
            print(f"picture: FAIL, {arguments.highlight} names no instance")
            return 1
        if missing:
            print(f"picture: FAIL, {len(missing)} highlighted instances not in the DEF, such as {missing[0]}")
            return 1
    marked = set(highlight)
    marked_nets = sorted(net for net, ends in design["nets"].items() if any(instance in marked for instance, _ in ends))

    # Logic cells and outlined blocks, without filler, tap and decap cells
    blocks = {}
    cells = {}
    for name, entry in design["components"].items():
        kind = masters[entry[0]]["class"]
        if entry[0] == level["block"]:
            blocks[name] = entry
        elif not (len(kind) > 1 and kind[1] in PHYSICAL_CLASSES):
            cells[name] = entry

    # Drivers and loads of each net among the cells
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for net, ends in design["nets"].items():
        for instance, pin in ends:
            if instance in cells:
                side = drivers if pin in masters[cells[instance][0]]["outputs"] else loads
                side[net].append(instance)

    unit = assign_by_name(cells, level["units"])
    named = Counter(unit.values())
    outside = sorted(name for name in cells if name not in unit and re.search(r"[.$]", name))
    open_cells = assign_by_connection(cells, unit, drivers, loads, order)

    # Cells left between named ports and block pins
    pins = pin_units(design["nets"], blocks, level.get("pins", []))
    nets_of = defaultdict(list)
    members = defaultdict(list)
    for net in set(drivers) | set(loads):
        for cell in drivers.get(net, []) + loads.get(net, []):
            nets_of[cell].append(net)
            members[net].append(cell)
    open_cells = assign_by_pins(open_cells, unit, nets_of, members, pins, order)
    counts = Counter(unit.values())

    # Share of each unit
    failures = []
    total = len(cells)
    print(f"picture: {arguments.level}, {total} cells and {len(blocks)} blocks in {arguments.def_file}")
    print(f"  {'unit':<20} {'cells':>7} {'by name':>8} {'by net':>7} {'share':>7}")
    for name, _, required, _ in level["units"]:
        print(f"  {name:<20} {counts[name]:>7} {named[name]:>8} {counts[name] - named[name]:>7} "
              f"{100.0 * counts[name] / total:>6.2f}%")
        if required and not named[name]:
            failures.append(f"no cell of the unit {name}")
    for name, _ in level.get("pins", []):
        if not any(name in found for found in pins.values()):
            failures.append(f"no port or block pin of the unit {name}")
    if outside:
        failures.append(f"{len(outside)} hierarchical names match no rule, such as {outside[0]}")
    share = 100.0 * len(open_cells) / total
    print(f"  {UNASSIGNED[0]:<20} {len(open_cells):>7} {'':>8} {'':>7} {share:>6.2f}%  "
          f"(limit {UNASSIGNED_SHARE_MAX:.1f}%)")
    if share > UNASSIGNED_SHARE_MAX:
        failures.append(f"{share:.2f}% of the cells have no unit, such as {sorted(open_cells)[0]}")

    # Layers of each unit: cells, macros and wires
    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell(arguments.level)
    palette = [(name, colour) for name, colour, *_ in level["units"]] + [UNASSIGNED]
    cell_layer = {name: layout.layer(index + 1, 0) for index, (name, _) in enumerate(palette)}
    macro_layer = {name: layout.layer(index + 1, 1) for index, (name, _) in enumerate(palette)}
    wire_layer = {name: layout.layer(index + 1, 2) for index, (name, _) in enumerate(palette)}
    block_layer = layout.layer(100, 0)
    label_layer = layout.layer(101, 0)
    text_layer = layout.layer(102, 0)
    marked_cell_layer = layout.layer(103, 0)
    marked_wire_layer = layout.layer(103, 2)
    leader_layer = layout.layer(104, 0)
    tag_layer = layout.layer(105, 0)
    tag_text_layer = layout.layer(106, 0)
    cell_layer[HIGHLIGHT[0]] = marked_cell_layer
    wire_layer[HIGHLIGHT[0]] = marked_wire_layer

    # Cells closer than twice the merge distance are drawn as one area, which
    # keeps a unit visible where a cell is smaller than a pixel
    regions = defaultdict(db.Region)
    shown = set()
    for name, entry in cells.items():
        box = component_box(entry, masters, dbu)
        if window and not box.overlaps(window):
            continue
        layer = macro_layer if masters[entry[0]]["class"][:1] == ["BLOCK"] else cell_layer
        regions[layer[unit.get(name, UNASSIGNED[0])]].insert(box)
        shown.add(unit.get(name, UNASSIGNED[0]))
    merge = round(arguments.merge * dbu)
    clip = db.Region(window) if window else None
    for layer, region in regions.items():
        region = region.sized(merge).sized(-merge) if merge else region
        top.shapes(layer).insert(region & clip if window else region)

    # A window fills a picture of WINDOW_PIXELS on its longer side, and its
    # text keeps the pixel height of the whole level's picture
    scale = arguments.scale or level["scale"]
    text_um = arguments.text or level["text"]
    if window:
        scale = arguments.scale or WINDOW_PIXELS * dbu / max(window.width(), window.height())
        text_um = arguments.text or level["text"] * level["scale"] / scale
    text_height = round(text_um * dbu)
    for name, entry in sorted(blocks.items()):
        box = component_box(entry, masters, dbu)
        if window:
            if not box.overlaps(window):
                continue
            box = box & window
            shown.add(name)
        label_um = min(text_um, box.height() / dbu / 6)
        top.shapes(block_layer).insert(box)
        add_text(top.shapes(label_layer), name, box.left + round(label_um * dbu / 2),
                 box.top - round(2 * label_um * dbu), label_um, dbu)

    corners = [db.Point(die.left, die.bottom), db.Point(die.left, die.top), db.Point(die.right, die.top),
               db.Point(die.right, die.bottom), db.Point(die.left, die.bottom)]
    outline = db.Path(corners, round(0.02 * text_height) + 1)
    top.shapes(text_layer).insert(db.Region(outline) & clip if window else outline)
    if window:
        corners = [db.Point(window.left, window.bottom), db.Point(window.left, window.top),
                   db.Point(window.right, window.top), db.Point(window.right, window.bottom),
                   db.Point(window.left, window.bottom)]
        top.shapes(label_layer).insert(db.Path(corners, round(0.02 * text_height) + 1))

    # Wires in the unit of their drivers, clock nets in the clock's unit
    if arguments.wires:
        if not any(wires.values()):
            failures.append("no routed wires in the DEF")
        wire_edges = defaultdict(db.Edges)
        for net, segments in wires.items():
            count = Counter(unit[cell] for cell in drivers.get(net, []) if cell in unit)
            count = count or Counter(unit[cell] for cell in loads.get(net, []) if cell in unit)
            count = count or pins.get(net, Counter())
            name = level["clock"] if net in clocks else (majority(count, order) or UNASSIGNED[0])
            for start, end in segments:
                wire_edges[name].insert(db.Edge(db.Point(*start), db.Point(*end)))
        for name, edges in wire_edges.items():
            edges = edges & clip if window else edges
            top.shapes(wire_layer[name]).insert(edges)
            if not edges.is_empty():
                shown.add(name)
    if window and not shown:
        failures.append(f"the window {bounds} holds no cell, block or wire")

    # Highlighted cells, names and wires
    extent = window if window else die
    marked_edges = db.Edges()
    for net in marked_nets:
        for start, end in wires.get(net, []):
            marked_edges.insert(db.Edge(db.Point(*start), db.Point(*end)))
    if highlight:
        print(f"  highlighted {len(highlight)} cells, {len(marked_nets)} nets on their pins, "
              f"{marked_edges.count()} wire segments")
    marked_edges = marked_edges & clip if window else marked_edges
    top.shapes(marked_wire_layer).insert(marked_edges)
    marked_boxes = [(name, component_box(design["components"][name], masters, dbu)) for name in highlight]
    hidden = [name for name, box in marked_boxes if not box.overlaps(extent)]
    marked_boxes = [(name, box) for name, box in marked_boxes if name not in hidden]
    tag_um = 0.7 * text_um
    tag_height = round(tag_um * dbu)
    margin = tag_height // 5
    for name, box in marked_boxes:
        top.shapes(marked_cell_layer).insert(box)
    avoid = [edge.bbox() for edge in marked_edges.each()]
    for name, label, box in place_labels(marked_boxes, tag_height, extent, avoid):
        top.shapes(tag_layer).insert(label.enlarged(margin, margin))
        add_text(top.shapes(tag_text_layer), name, label.left, label.bottom, tag_um, dbu)
        end = db.Point(label.left - margin if label.left > box.right else label.right + margin, label.center().y)
        top.shapes(leader_layer).insert(db.Path([box.center(), end], max(1, tag_height // 12)))
    if hidden:
        print(f"  {len(hidden)} highlighted cells lie outside the window: {' '.join(hidden)}")

    # Legend
    entries = [(name, colour) for name, colour in palette if counts[name] or (name == UNASSIGNED[0] and open_cells)]
    if window:
        entries = [(name, colour) for name, colour in entries if name in shown]
    if highlight:
        entries.append(HIGHLIGHT)
    lines = [f"{arguments.name or arguments.level} {'routed' if arguments.wires else 'placed'}"]
    if arguments.wires:
        lines.append("cells and wires")
    if window:
        lines.append(f"window {bounds} um")
    step = round(1.6 * text_height)
    swatch = round(1.2 * text_height)
    column = swatch + step // 2 + max((text_width(name, text_height) for name, _ in entries), default=0) + step
    if level["legend"] == "east":
        columns = 1
        left = extent.right + 2 * step
        first = extent.top - text_height
    else:
        columns = max(1, extent.width() // column)
        left = extent.left
        first = extent.bottom - 2 * step
    for index, line in enumerate(lines):
        add_text(top.shapes(text_layer), line, left, first - index * step, text_um, dbu)
    first -= (len(lines) + 0.5) * step
    for index, (name, _) in enumerate(entries):
        x = left + (index % columns) * column
        y = round(first - (index // columns) * step)
        box = db.Box(x, y - round(0.1 * swatch), x + swatch, y + swatch)
        if arguments.wires:
            half = swatch // 2
            top.shapes(cell_layer[name]).insert(db.Box(box.left, box.bottom, box.left + half, box.top))
            top.shapes(wire_layer[name]).insert(db.Box(box.left + half, box.bottom, box.right, box.top))
        else:
            top.shapes(cell_layer[name]).insert(box)
        add_text(top.shapes(text_layer), name, x + swatch + step // 2, y, text_um, dbu)
    bar_y = round(first - ((len(entries) - 1) // columns + 1.6) * step)
    bar_um = level["bar"]
    if window:
        bar_um = max([length for length in BAR_LENGTHS if length <= level["bar"] * level["scale"] / scale],
                     default=BAR_LENGTHS[0])
    bar = round(bar_um * dbu)
    top.shapes(text_layer).insert(db.Box(left, bar_y, left + bar, bar_y + round(0.3 * text_height)))
    add_text(top.shapes(text_layer), f"{bar_um:g} um", left + bar + step // 2, bar_y - round(0.3 * text_height),
             text_um, dbu)

    for failure in failures:
        print(f"picture: FAIL, {failure}")
    if failures:
        print(f"  no picture written to {arguments.png}")
        return 1

    # View, with later layers drawn on top
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, True)
    view.clear_layers()

    def show(layer, frame, fill, width=1):
        info = layout.get_info(layer)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@{index + 1}"
        node.frame_color = frame
        node.fill_color = fill
        node.dither_pattern = 0
        node.width = width
        view.insert_layer(view.end_layers(), node)

    light = 0.3 if arguments.wires else 0.0
    for name, colour in palette:
        show(macro_layer[name], mix(colour, 0, 0.3), mix(colour, 255, 0.65))
        show(cell_layer[name], mix(colour, 255, light), mix(colour, 255, light))
    show(block_layer, 0x404040, 0xececec)
    show(label_layer, 0x909090, 0x909090)
    if arguments.wires:
        for name, colour in palette:
            shade = mix(colour, 255, 0.35) if highlight else mix(colour, 0, 0.3)
            show(wire_layer[name], shade, shade)
    strong = HIGHLIGHT[1]
    show(marked_cell_layer, mix(strong, 0, 0.45), mix(strong, 0, 0))
    show(marked_wire_layer, mix(strong, 0, 0), mix(strong, 0, 0), 3)
    show(leader_layer, mix(strong, 0, 0.45), mix(strong, 0, 0.45))
    show(tag_layer, mix(strong, 0, 0.45), 0xffffff)
    show(tag_text_layer, mix(strong, 0, 0.45), mix(strong, 0, 0.45))
    show(text_layer, 0x000000, 0x000000)

    view.max_hier_levels = 1
    canvas = top.bbox().enlarged(step, step)
    width = round(canvas.width() / dbu * scale)
    height = round(canvas.height() / dbu * scale)
    # A routed picture is drawn at twice its size and scaled down, which halves
    # the strength of the one-pixel wires so that the cells show beneath them
    oversampling = 2 if arguments.wires else 1
    view.save_image_with_options(arguments.png, width, height, 1, oversampling, 0, db.DBox(canvas) * layout.dbu, False)
    print(f"  picture {arguments.png}, {width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
