#!/usr/bin/env python3
# ============================================================================
# hold_correlation.py : flow hold slack against sign-off, by class
# ============================================================================
"""Joins the endpoint files of scripts/hold_correlation.tcl by endpoint and
prints the difference, flow slack less sign-off slack, by path class.

Usage: hold_correlation.py LEVEL DIRECTORY [--worst N] [--window PS]

DIRECTORY holds VIEW_MODE.txt for the views placement, global_route and
signoff and the modes func and shift. Endpoints that any view marks as
changed are left out.
"""
import argparse
import statistics
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from path_classes import ENGINE_CLASSES, SLICE_CLASSES, classify  # noqa: E402

FLOW_VIEWS = {
    "placement": "(a) after the clock tree, placement parasitics",
    "global_route": "(b) global route, global route parasitics",
}
SIGNOFF = "signoff"
MODES = ["func", "shift"]
LEVELS = {"agg_engine": ENGINE_CLASSES, "agg_slice": SLICE_CLASSES}

# Classes that set the hold margin of the flow
REPAIRED = ["ingress", "slice boundary", "scan", "register to register"]


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Endpoint files
# ----------------------------------------------------------------------------
def read_view(path):
    """{endpoint: (slack, startpoint, start clock, end clock)}, changed endpoints, notes."""
    if not path.is_file():
        raise InputError(f"{path} is missing")
    endpoints = {}
    changed = set()
    notes = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            notes.append(line[1:].strip())
            continue
        fields = line.split()
        if len(fields) == 2 and fields[0] == "changed":
            changed.add(fields[1])
            continue
        try:
            endpoint, slack, start, start_clock, end_clock = fields
            slack = float(slack)
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed line '{line}'") from None
        if endpoint in endpoints:
            raise InputError(f"{path}:{number}: {endpoint} appears twice")
        endpoints[endpoint] = (slack, start, start_clock, end_clock)
    if not endpoints:
        raise InputError(f"{path} holds no endpoint")
    if changed - endpoints.keys():
        raise unmatched(changed - endpoints.keys(), f"the changed list of {path}", "its endpoints")
    return endpoints, changed, notes


def unmatched(names, where, other):
    names = sorted(names)
    shown = ", ".join(names[:3]) + (", ..." if len(names) > 3 else "")
    return InputError(f"{len(names)} endpoints of {where} are missing from {other} ({shown})")


# ----------------------------------------------------------------------------
# Join
# ----------------------------------------------------------------------------
def join(level, directory):
    """Rows (mode, endpoint, class, {view: slack}), reference notes, remarks."""
    rows = defaultdict(list)
    notes = []
    remarks = []
    for mode in MODES:
        views = {}
        changed = set()
        for view in list(FLOW_VIEWS) + [SIGNOFF]:
            path = directory / f"{view}_{mode}.txt"
            views[view], view_changed, view_notes = read_view(path)
            changed |= view_changed
            notes += [f"{view} {mode}: {note[len('reference '):]}" for note in view_notes
                      if note.startswith("reference ")]
        names = {view: f"{view}_{mode}.txt" for view in views}
        for view, other in [("placement", "global_route"), ("global_route", "placement"), (SIGNOFF, "global_route")]:
            if views[view].keys() - views[other].keys():
                raise unmatched(views[view].keys() - views[other].keys(), names[view], names[other])
        signoff = views[SIGNOFF]
        flow = views["global_route"]

        # With scan_en held high the sign-off timer drops the rising edge of
        # the clock gates' outputs, so the gated registers have no shift
        # check there. Their shift checks are counted, not compared.
        if mode == "func" and flow.keys() - signoff.keys():
            raise unmatched(flow.keys() - signoff.keys(), names["global_route"], names[SIGNOFF])
        untimed = [name for name in flow.keys() - signoff.keys()
                   if classify(level, flow[name][1], name, flow[name][2], flow[name][3]) == "scan"]
        if untimed:
            remarks.append(f"{len(untimed)} scan endpoints of the flow views have no hold check in the "
                           f"sign-off view in {mode} mode, so only their other mode is compared")

        if changed:
            remarks.append(f"{len(changed)} endpoints in {mode} mode lie behind changed cells and are left out")
        reclassed = 0
        for endpoint, (slack, start, start_clock, end_clock) in signoff.items():
            if endpoint in changed:
                continue
            path_class = classify(level, start, endpoint, start_clock, end_clock)
            if mode == "shift" and path_class != "scan":
                continue
            flow_start = flow[endpoint][1:]
            if classify(level, flow_start[0], endpoint, *flow_start[1:]) != path_class:
                reclassed += 1
            slacks = {view: views[view][endpoint][0] for view in FLOW_VIEWS}
            slacks[SIGNOFF] = slack
            rows[endpoint, path_class].append((mode, endpoint, path_class, slacks))
        if reclassed:
            remarks.append(f"{reclassed} endpoints in {mode} mode fall in another class by the flow's "
                           f"worst path, and are classed by the sign-off path")

    # A scan endpoint checked in both modes counts once, in the mode of
    # the smaller sign-off slack
    return [min(checks, key=lambda row: row[3][SIGNOFF]) for checks in rows.values()], notes, remarks


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def table(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)), rule]
    for line in lines:
        text.append("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)))
    text.append(rule)
    return "\n".join(text)


def title(text, mark):
    return f"{text}\n{mark * len(text)}"


def endpoint_label(mode, endpoint):
    return endpoint if mode == "func" else f"{endpoint} (shift)"


def stage_report(view, rows, classes, worst, window):
    differences = {}
    for mode, endpoint, path_class, slacks in rows:
        differences.setdefault(path_class, []).append(
            (slacks[view] - slacks[SIGNOFF], mode, endpoint, slacks[view], slacks[SIGNOFF]))
    order = classes + sorted(set(differences) - set(classes))

    summary = []
    for path_class in order:
        values = [entry[0] for entry in differences.get(path_class, [])]
        if not values:
            summary.append([path_class, "0", "", "", "", "", ""])
            continue
        deviation = statistics.stdev(values) if len(values) > 1 else 0.0
        summary.append([path_class, str(len(values)), f"{statistics.fmean(values):.1f}", f"{deviation:.1f}",
                        f"{min(values):.1f}", f"{max(values):.1f}", str(sum(value > 0 for value in values))])
    text = [title(FLOW_VIEWS[view], "="), "",
            "Flow slack less sign-off slack at FF, in ps, by class; optimistic counts the endpoints where "
            "the flow slack is the larger.", "",
            table(["Class", "Endpoints", "Mean", "Std dev", "Min", "Max", "Optimistic"], summary), ""]

    optimistic = []
    for path_class in order:
        ranked = sorted((entry for entry in differences.get(path_class, []) if entry[0] > 0), reverse=True)
        for difference, mode, endpoint, flow, signoff in ranked[:worst]:
            optimistic.append([path_class, endpoint_label(mode, endpoint), f"{flow:.1f}", f"{signoff:.1f}",
                               f"{difference:.1f}"])
    text += [f"The most optimistic endpoints of each class, {worst} at most, in ps.", "",
             table(["Class", "Endpoint", "Flow", "Sign-off", "Difference"], optimistic)
             if optimistic else "The flow is optimistic at no endpoint.", ""]

    repaired_classes = [path_class for path_class in REPAIRED if path_class in order]
    repaired = sorted(((entry, path_class) for path_class in repaired_classes
                       for entry in differences.get(path_class, []) if window is None or entry[3] < window),
                      reverse=True)
    scope = "" if window is None else f", where the flow slack is below {window:g} ps"
    if repaired:
        text += [f"Largest optimism over the classes {', '.join(repaired_classes)}{scope}: "
                 f"{repaired[0][0][0]:.1f} ps, at the endpoints below.", ""]
        text.append(table(["Class", "Endpoint", "Flow", "Sign-off", "Difference"],
                          [[path_class, endpoint_label(mode, endpoint), f"{flow:.1f}", f"{signoff:.1f}",
                            f"{difference:.1f}"]
                           for (difference, mode, endpoint, flow, signoff), path_class in repaired[:worst]]))
    text.append("")
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description="Flow hold slack against sign-off, by path class")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("directory", type=Path)
    parser.add_argument("--worst", type=int, default=5, help="optimistic endpoints listed per class")
    parser.add_argument("--window", type=float, help="margin only from endpoints with flow slack below this, ps")
    args = parser.parse_args()

    try:
        rows, notes, remarks = join(args.level, args.directory)
    except InputError as error:
        print(f"hold_correlation: FAIL, {error}", file=sys.stderr)
        return 1

    print(title(f"Hold correlation of {args.level} at FF", "#"))
    print()
    print(f"Endpoint files in {args.directory}, {len(rows)} endpoints compared.")
    print()
    for remark in remarks:
        print(f"- {remark}")
    print()
    print("Reference registers of the port delays (view, mode: clock, register, arrival and mean at FF, ps):")
    print()
    for note in notes:
        print(f"- {note}")
    print()
    for view in FLOW_VIEWS:
        print(stage_report(view, rows, LEVELS[args.level], args.worst, args.window))
    return 0


if __name__ == "__main__":
    sys.exit(main())
