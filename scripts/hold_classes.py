#!/usr/bin/env python3
# ============================================================================
# hold_classes.py : hold and repair cells by timing path class
# ============================================================================
"""Hold cells, upsized cells, repair buffers and port buffers of one routed
level, by the class of the worst path through each cell."""
import argparse
import csv
import re
import sys
from collections import Counter

from path_classes import ENGINE_CLASSES, SLICE_CLASSES, classify

FIELDS = ["kind", "instance", "master", "area_um2", "slack_ps", "startpoint", "endpoint",
          "start_clock", "end_clock", "load_slack_ps"]
CELL_FIELDS = ["kind", "instance", "master", "input_master", "class", "mode", "slack_ps", "area_um2", "total_w",
               "startpoint", "endpoint", "load_slack_ps"]
KINDS = {"hold": "hold cells", "upsized": "upsized cells", "repair": "repair buffers", "port": "port buffers"}
MARGIN = 100.0
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+\\?(\S+)\s*\($", re.M)
MASTER = re.compile(r"^(\w+?)x(p?)(\d+)(f?)_ASAP7_75t_([RLS]+)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def fail(message):
    sys.exit(f"hold_classes: FAIL, {message}")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"{path} can't be read ({error.strerror})")


def read_cells(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != FIELDS:
        fail(f"{path} does not start with the header of hold_classes.tcl")
    cells = {}
    for number, line in enumerate(lines[1:], 2):
        values = line.split("\t")
        if len(values) != len(FIELDS):
            fail(f"{path} line {number} not understood: {line!r}")
        cells[values[1]] = dict(zip(FIELDS, values))
    return cells


def read_power(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path} is not a per-instance power table")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        values = line.split("\t")
        try:
            power[values[0]] = (values[1], float(values[5]))
        except (IndexError, ValueError):
            fail(f"{path} line {number} not understood: {line!r}")
    return power


def change(before, after):
    """Kind of a master change: upsized, downsized, Vt, scan or other."""
    old, new = MASTER.match(before), MASTER.match(after)
    if not old or not new:
        return "other"
    if old[1].startswith("DFF") and new[1].startswith("SDF"):
        return "scan"
    if old[1] != new[1]:
        return "other"
    drive = [float(f"0.{match[3]}") if match[2] else float(match[3]) for match in (old, new)]
    if drive[1] > drive[0]:
        return "upsized"
    if drive[1] < drive[0]:
        return "downsized"
    return "Vt" if old[4] == new[4] else "other"


def number(text):
    return None if text == "-" else float(text)


def path_class(level, cell):
    if cell["startpoint"] == "-":
        return "untimed"
    return classify(level, cell["startpoint"], cell["endpoint"], cell["start_clock"], cell["end_clock"])


def rst_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(f"{value:<{width}}" for value, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(f"{value:<{width}}" for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True, choices=["agg_engine", "agg_slice"])
    for name in ("setup", "hold", "hold-shift", "netlist", "power", "csv", "cells"):
        parser.add_argument(f"--{name}", required=True)
    args = parser.parse_args()
    classes = ENGINE_CLASSES if args.level == "agg_engine" else SLICE_CLASSES

    # ------------------------------------------------------------------------
    # Inputs
    # ------------------------------------------------------------------------
    setup = read_cells(args.setup)
    hold = read_cells(args.hold)
    hold_shift = read_cells(args.hold_shift)
    power = read_power(args.power)
    inputs = {name: master for master, name in INSTANCE.findall(read_text(args.netlist)) if master != "module"}
    if not inputs:
        fail(f"{args.netlist} lists no instance")
    for path, cells in ((args.setup, setup), (args.hold, hold), (args.hold_shift, hold_shift)):
        missing = [name for name in cells if name not in power]
        if missing:
            fail(f"{args.power} lacks {len(missing)} instances of {path}, first {missing[0]}")

    # ------------------------------------------------------------------------
    # Kind and class of each cell
    # ------------------------------------------------------------------------
    changes = Counter()
    vt_swapped = 0
    added = Counter()
    rows = []
    for name, (master, watts) in power.items():
        if PHYSICAL.match(master):
            continue
        if name in inputs:
            if inputs[name] == master:
                continue
            kind = change(inputs[name], master)
            changes[kind] += 1
            if kind == "upsized" and inputs[name][-1] != master[-1]:
                vt_swapped += 1
            if kind != "upsized":
                continue
            if name not in setup:
                fail(f"upsized cell {name} is not in {args.setup}")
            cell, mode = setup[name], "func"
        elif re.fullmatch(r"hold(_branch)?\d+", name):
            kind = "hold"
            if not re.match(r"(HB|BUF)", master):
                fail(f"hold cell {name} is {master}, not a buffer")
            if name not in hold or name not in hold_shift:
                fail(f"hold cell {name} is not in both {args.hold} and {args.hold_shift}")
            cell, mode = hold[name], "func"
            if cell["startpoint"] == "-" and hold_shift[name]["startpoint"] != "-":
                cell, mode = hold_shift[name], "shift"
        elif name in setup and setup[name]["kind"] in ("repair", "port"):
            kind = setup[name]["kind"]
            cell, mode = setup[name], "func"
        else:
            added[re.sub(r"[\d\[].*", "", name).rstrip("_.") or name] += 1
            continue
        if cell["master"] != master:
            fail(f"{name} is {master} in {args.power} and {cell['master']} in the timing file")
        group = path_class(args.level, cell)
        if group not in classes + ["untimed"]:
            fail(f"{name} falls in class '{group}', which is not one of {args.level}")
        load = number(setup[name]["load_slack_ps"]) if kind == "hold" and name in setup else None
        rows.append({"kind": kind, "instance": name, "master": master, "input_master": inputs.get(name, "-"),
                     "class": group, "mode": mode, "slack_ps": cell["slack_ps"], "area_um2": cell["area_um2"],
                     "total_w": watts, "startpoint": cell["startpoint"], "endpoint": cell["endpoint"],
                     "load_slack_ps": "-" if load is None else load})
    holds = sum(1 for row in rows if row["kind"] == "hold")
    for path, cells in ((args.setup, setup), (args.hold, hold), (args.hold_shift, hold_shift)):
        if sum(1 for cell in cells.values() if cell["kind"] == "hold") != holds:
            fail(f"{path} does not list the {holds} hold cells of {args.power}")
    resized = sum(1 for cell in setup.values() if cell["kind"] == "resized")
    if resized != sum(changes.values()) - changes["scan"]:
        fail(f"{args.setup} lists {resized} resized cells, {args.netlist} another number")

    # ------------------------------------------------------------------------
    # Table
    # ------------------------------------------------------------------------
    total_power = sum(watts for _, watts in power.values())
    header = ["Kind", "Class", "Cells", "Area (um2)", "TT power (%)", "Worst slack (ps)",
              f"Over {MARGIN:.0f} ps", "From shift", "Critical load"]
    table = []
    for kind, label in KINDS.items():
        for group in classes + ["untimed", "total"]:
            members = [row for row in rows if row["kind"] == kind and group in (row["class"], "total")]
            if group == "untimed" and not members:
                continue
            slacks = [number(row["slack_ps"]) for row in members if row["slack_ps"] != "-"]
            share = 100 * sum(row["total_w"] for row in members) / total_power if total_power else 0.0
            table.append([label, group, len(members), f"{sum(float(row['area_um2']) for row in members):.2f}",
                          f"{share:.2f}", f"{min(slacks):.1f}" if slacks else "--",
                          "--" if kind == "hold" else sum(1 for slack in slacks if slack > MARGIN),
                          sum(1 for row in members if row["mode"] == "shift") if kind == "hold" else "--",
                          sum(1 for row in members if row["load_slack_ps"] != "-" and row["load_slack_ps"] < MARGIN)
                          if kind == "hold" else "--"])

    print(rst_table(header, table))
    print()
    print("Worst slack is the hold slack at FF for hold cells and the setup slack at SS for the others. "
          f"Over {MARGIN:.0f} ps counts cells whose worst setup path has more slack than that. From shift counts "
          "hold cells that no functional path passes, classed in the shift mode. Critical load counts hold cells "
          f"whose input net also feeds a load with less than {MARGIN:.0f} ps of setup slack at SS. "
          "Untimed cells have no constrained path in the mode that classes them.")
    blocks = [(name, master, watts) for name, (master, watts) in power.items() if "_ASAP7_" not in master]
    print()
    print(f"TT power total {1000 * total_power:.3f} mW, the sum of all {len(power)} rows of {args.power}, "
          f"of which {len(blocks)} block and macro rows ({', '.join(sorted({master for _, master, _ in blocks}))}) "
          f"give {1000 * sum(watts for _, _, watts in blocks):.3f} mW.")
    print("Cells changed from the input netlist: "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(changes.items()))
          + f" ({vt_swapped} of the upsized with a Vt swap); {sum(1 for name in inputs if name not in power)} removed.")
    print("Other cells added in layout: " + ", ".join(f"{count} {name}" for name, count in added.most_common()) + ".")

    with open(args.csv, "w", newline="") as handle:
        csv.writer(handle).writerows([header] + table)
    with open(args.cells, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=CELL_FIELDS)
        writer.writeheader()
        writer.writerows(rows)


if __name__ == "__main__":
    main()
