#!/usr/bin/env python3
# ============================================================================
# setup_classes.py : worst setup paths of a level by class
# ============================================================================

import argparse
import re
import sys

SLICE_CLASSES = [
    "req_ port", "S0 to macro read", "macro read to S2", "forwarding select into S2",
    "S2 to S3", "S3 to S4", "S4 to R", "R to macro write, W and rsp_data", "rsp_ port",
    "clock gate enable", "scan", "reset", "other",
]
ENGINE_CLASSES = [
    "ingress, in_ to T0 and T1", "ingress clock gate enables", "slot state T1 to T2",
    "dispatch T2 to T3", "T3 to slice req_", "slice rsp_ to collector", "collector and out_",
    "other clock gate enables", "register map", "ring crossing", "scan", "reset", "other",
]

CLOCK_GATE = re.compile(r"\.u_icg/ENA$")
MACRO_PIN = re.compile(r"u_macro/(\w+)")
SCAN_PIN = re.compile(r"/(SI|SE)$")


def port(name):
    return "/" not in name


def slice_class(start, end):
    if port(start) and start.startswith("scan_") or port(end) and end.startswith("scan_") or SCAN_PIN.search(end):
        return "scan"
    if CLOCK_GATE.search(end):
        return "clock gate enable"
    if port(start) and start == "core_rst_n":
        return "reset"
    if port(start) and start.startswith("req_"):
        return "req_ port"
    if port(end) and end.startswith("rsp_"):
        return "rsp_ port"
    macro_end = MACRO_PIN.search(end)
    if macro_end and macro_end.group(1) in ("raddr_in", "ren_in"):
        return "S0 to macro read"
    if "s2_operand" in end or "s2_addend" in end:
        return "macro read to S2" if "u_macro" in start else "forwarding select into S2"
    if ".u_align." in end:
        return "S2 to S3"
    if ".u_add." in end:
        return "S3 to S4"
    if ".u_normalize." in end:
        return "S4 to R"
    if macro_end or "written_sum" in end or "rsp_data" in end:
        return "R to macro write, W and rsp_data"
    return "other"


def engine_class(start, end, start_clock, end_clock):
    if port(start) and start.startswith("scan_") or port(end) and end.startswith("scan_") or SCAN_PIN.search(end) \
            or re.search(r"u_slice_\d/scan_", start + " " + end):
        return "scan"
    if CLOCK_GATE.search(end):
        return "ingress clock gate enables" if "u_ingress" in end or "u_dispatch" in end else "other clock gate enables"
    if port(start) and start.endswith("rst_n") or "reset_sync" in start or "reset_stretch" in start \
            or "local_reset" in start:
        return "reset"
    if "ring_clk" in (start_clock, end_clock) or port(start) and start.startswith("ring_") \
            or port(end) and end.startswith("ring_") or "u_ring" in start or "u_ring" in end:
        return "ring crossing"
    if port(start) and start.startswith("in_"):
        return "ingress, in_ to T0 and T1"
    if re.match(r"u_slice_\d/", end):
        return "T3 to slice req_"
    if re.match(r"u_slice_\d/", start):
        return "slice rsp_ to collector"
    if port(end) and (end.startswith("out_") or end == "in_ready") or "u_collector" in end:
        return "collector and out_"
    if "u_registers" in end:
        return "register map"
    if "u_slot_state" in end:
        return "slot state T1 to T2"
    if "u_dispatch" in end:
        return "dispatch T2 to T3"
    return "other"


def read_paths(name):
    paths = []
    with open(name) as table:
        header = None
        for line in table:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                continue
            if len(fields) != len(header):
                sys.exit(f"setup_classes: FAIL, {name}: line not understood: {line.strip()}")
            paths.append(dict(zip(header, fields)))
    if not paths:
        sys.exit(f"setup_classes: FAIL, {name} holds no path")
    return paths


def dominant(paths):
    """Largest part of the worst path's delay beside its cells: wire, fan-out or depth."""
    worst = paths[0]
    cells = int(worst["cells"])
    wire = float(worst["wire_ps"])
    cell = float(worst["cell_ps"])
    fanout = int(worst["max_fanout"])
    parts = [f"{cells} cells", f"wire {wire / (wire + cell) * 100:.0f}%", f"fan-out {fanout}"]
    if worst["through"] != "-":
        parts.append("through " + worst["through"].split(",")[0].split(".")[-1])
    return ", ".join(parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["agg_slice", "agg_engine"])
    parser.add_argument("--top", type=int, default=100, help="paths counted by class, worst first")
    parser.add_argument("--run", action="append", required=True, metavar="LABEL=TABLE",
                        help="a column of the table: its label and a table of scripts/setup_paths.tcl")
    args = parser.parse_args()

    classes = SLICE_CLASSES if args.level == "agg_slice" else ENGINE_CLASSES
    columns = []
    for run in args.run:
        label, _, name = run.partition("=")
        if not name:
            sys.exit(f"setup_classes: FAIL, --run {run} is not LABEL=TABLE")
        grouped = {}
        rank = 0
        for path in read_paths(name):
            path["top"] = path["kind"] == "endpoint" and rank < args.top
            rank += path["kind"] == "endpoint"
            if path["kind"] != "endpoint" and "rdata_out" in path["kind"]:
                group = "macro read to S2" if "s2_operand" in path["endpoint"] else "other"
            elif args.level == "agg_slice":
                group = slice_class(path["startpoint"], path["endpoint"])
            else:
                group = engine_class(path["startpoint"], path["endpoint"], path["start_clock"], path["end_clock"])
            grouped.setdefault(group, []).append(path)
        for paths in grouped.values():
            paths.sort(key=lambda path: float(path["slack_ps"]))
        columns.append((label, grouped))

    print(f"{args.level}: setup paths at SS by class, one an endpoint, and how many of the {args.top} worst")
    header = ["class"]
    for label, _ in columns:
        header += [f"{label} of {args.top}", f"{label} worst ps"]
    header.append(f"worst path, {columns[-1][0]}")
    rows = [header]
    for group in classes:
        if not any(group in grouped for _, grouped in columns):
            continue
        row = [group]
        for _, grouped in columns:
            paths = grouped.get(group, [])
            row += [str(sum(path["top"] for path in paths)), paths[0]["slack_ps"] if paths else "-"]
        last = columns[-1][1].get(group)
        row.append(dominant(last) if last else "-")
        rows.append(row)
    widths = [max(len(row[index]) for row in rows) for index in range(len(header))]
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())


if __name__ == "__main__":
    main()
