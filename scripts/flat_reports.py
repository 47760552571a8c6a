#!/usr/bin/env python3
# ============================================================================
# flat_reports.py : flat timing hand-off report and port arrival table
# ============================================================================

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

RUNS = [("SS", "func"), ("SS", "shift"), ("FF", "func"), ("FF", "shift")]
SLICES = [f"u_slice_{index}" for index in range(8)]
GROUPS = ["req", "rsp", "reset", "scan_in", "scan_out"]
INPUT_GROUPS = ["req", "reset", "scan_in"]
OUTPUT_GROUPS = ["rsp", "scan_out"]

BOUNDARY_COLUMNS = [f"{group}_{check}" for group in GROUPS + ["inside"] for check in ("setup", "hold")]
CLOCK_COLUMNS = ["pin_early", "pin_late", "regs_early", "regs_late", "regs_min", "regs_max", "registers", "untimed"]
PORT_COLUMNS = ["port", "dir", "max", "max_bit", "min", "min_bit", "bits", "untimed", "constant"]
SOURCES = ["slice_netlist", "slice_spef", "engine_netlist", "engine_spef", "constraints"]

# The first set, before the revision from flat timing, where it differs from
# the set in the slice's sign-off configuration
FIRST_SET = {("req_*", "input_ns"): (0.05, 0.50)}

SPREAD_LIMIT_PS = 15.0


class TableError(Exception):
    pass


# ----------------------------------------------------------------------------
# Tables of the flat timing runs
# ----------------------------------------------------------------------------
def number(text, where, allow_missing=True):
    if text == "--" and allow_missing:
        return None
    try:
        return float(text)
    except ValueError:
        raise TableError(f"{where}: '{text}' is not a number") from None


def count(text, where):
    if not text.isdigit():
        raise TableError(f"{where}: '{text}' is not a count")
    return int(text)


class Lines:
    def __init__(self, path):
        self.path = path
        self.lines = path.read_text().split("\n")
        if self.lines and self.lines[-1] == "":
            self.lines.pop()
        self.index = 0

    def where(self):
        return f"{self.path}, line {self.index}"

    def next(self, what):
        if self.index >= len(self.lines):
            raise TableError(f"{self.path}: ends before {what}")
        line = self.lines[self.index]
        self.index += 1
        return line

    def expect(self, text):
        line = self.next(repr(text.strip()))
        if line != text:
            raise TableError(f"{self.where()}: expected {text.strip()!r}, found {line.strip()!r}")

    def heading(self, columns):
        fields = self.next("a heading").split()
        if fields != columns:
            raise TableError(f"{self.where()}: expected the columns {' '.join(columns)}")

    def row(self, count, what):
        fields = self.next(what).split()
        if len(fields) != count:
            raise TableError(f"{self.where()}: {what} has {len(fields)} fields, not {count}")
        return fields


def read_table(path, corner, mode):
    if not path.is_file() or path.stat().st_size == 0:
        raise TableError(f"{path}: missing or empty")
    lines = Lines(path)
    table = {"corner": corner, "mode": mode}

    lines.expect(f"{corner} {mode}")
    table["sources"] = {}
    for label in SOURCES:
        fields = lines.row(3, f"the source {label}")
        if fields[:2] != ["source", label]:
            raise TableError(f"{lines.where()}: expected the source {label}")
        table["sources"][label] = fields[2]

    lines.expect("")
    lines.expect("  boundary slack (ps)")
    lines.heading(["instance"] + BOUNDARY_COLUMNS + ["untimed"])
    table["boundary"] = {}
    for slice_name in SLICES:
        fields = lines.row(len(BOUNDARY_COLUMNS) + 2, f"the boundary row of {slice_name}")
        if fields[0] != slice_name:
            raise TableError(f"{lines.where()}: expected {slice_name}, found {fields[0]}")
        values = {column: number(text, lines.where()) for column, text in zip(BOUNDARY_COLUMNS, fields[1:])}
        values["untimed"] = count(fields[-1], lines.where())
        table["boundary"][slice_name] = values

    lines.expect("")
    lines.expect("  clock arrival (ps)")
    lines.heading(["instance"] + CLOCK_COLUMNS)
    table["clock"] = {}
    for name in SLICES + ["engine"]:
        fields = lines.row(len(CLOCK_COLUMNS) + 1, f"the clock row of {name}")
        if fields[0] != name:
            raise TableError(f"{lines.where()}: expected {name}, found {fields[0]}")
        table["clock"][name] = {column: number(text, lines.where()) for column, text in zip(CLOCK_COLUMNS, fields[1:])}

    lines.expect("")
    lines.expect("  port arrival (ps)")
    lines.heading(["instance"] + PORT_COLUMNS)
    table["ports"] = {}
    while True:
        line = lines.next("the end of the port rows")
        if line == "":
            break
        fields = line.split()
        if len(fields) != len(PORT_COLUMNS) + 1 or fields[0] not in SLICES or fields[2] not in ("in", "out"):
            raise TableError(f"{lines.where()}: port row does not parse: {line.strip()!r}")
        where = lines.where()
        table["ports"][(fields[0], fields[1])] = {
            "dir": fields[2],
            "max": number(fields[3], where),
            "max_bit": fields[4],
            "min": number(fields[5], where),
            "min_bit": fields[6],
            "bits": count(fields[7], where),
            "untimed": count(fields[8], where),
            "constant": count(fields[9], where),
        }
    ports = sorted({port for _, port in table["ports"]})
    for slice_name in SLICES:
        if sorted(port for name, port in table["ports"] if name == slice_name) != ports:
            raise TableError(f"{path}: {slice_name} has not the same ports as the other slices")
    table["port_names"] = ports

    lines.expect("  engine's own worst paths (ps)")
    lines.heading(["check", "slack", "startpoint", "endpoint"])
    table["engine"] = []
    while True:
        line = lines.next("the end of the engine's paths")
        if line == "":
            break
        fields = line.split()
        if len(fields) != 4 or fields[0] not in ("setup", "hold"):
            raise TableError(f"{lines.where()}: engine path row does not parse: {line.strip()!r}")
        table["engine"].append((fields[0], number(fields[1], lines.where(), allow_missing=False), fields[2], fields[3]))

    line = lines.next("the clock spread")
    found = re.fullmatch(r"  clock spread: (\S+) ps at the slice pins, (\S+) ps between slice register means, "
                         r"(\S+) ps over all slice registers", line)
    if not found:
        raise TableError(f"{lines.where()}: clock spread does not parse")
    table["spread"] = [number(text, lines.where(), allow_missing=False) for text in found.groups()]

    line = lines.next("the whole design")
    found = re.fullmatch(r"  whole design: setup WNS (\S+) ps, TNS (\S+) ps, hold WNS (\S+) ps, TNS (\S+) ps", line)
    if not found:
        raise TableError(f"{lines.where()}: whole design does not parse")
    table["whole"] = [number(text, lines.where()) for text in found.groups()]

    line = lines.next("the register count")
    found = re.fullmatch(r"  registers: (\d+) clocked, (\d+) untimed, (\d+) spare without a clock", line)
    if not found:
        raise TableError(f"{lines.where()}: register count does not parse")
    table["registers"] = dict(zip(("clocked", "untimed", "spare"), map(int, found.groups())))

    line = lines.next("the endpoint count")
    found = re.fullmatch(r"  endpoints: (\d+) unconstrained, (\d+) on spare cells", line)
    if not found:
        raise TableError(f"{lines.where()}: endpoint count does not parse")
    table["endpoints"] = dict(zip(("unconstrained", "spare"), map(int, found.groups())))

    line = lines.next("the boundary verdict")
    found = re.fullmatch(rf"boundary {corner} {mode}: (PASS|FAIL), (\d+) boundary registers untimed, "
                         r"(\d+) registers untimed, (\d+) unconstrained endpoints(, .+)?", line)
    if not found:
        raise TableError(f"{lines.where()}: boundary verdict does not parse")
    table["verdict"] = found.group(1)
    table["verdict_line"] = line
    boundary_untimed = sum(values["untimed"] for values in table["boundary"].values())
    stated = [int(text) for text in found.groups()[1:4]]
    if stated != [boundary_untimed, table["registers"]["untimed"], table["endpoints"]["unconstrained"]]:
        raise TableError(f"{lines.where()}: the verdict's counts differ from the table's")
    if lines.lines[lines.index:] not in ([], [""]):
        raise TableError(f"{lines.where()}: text after the boundary verdict")
    return table


# Reasons for a run to fail, found from its figures whatever its verdict says
def run_failures(table):
    failures = [] if table["verdict"] == "PASS" else ["the run's own verdict is FAIL"]
    for slice_name in SLICES:
        values = table["boundary"][slice_name]
        for group in GROUPS:
            for check in ("setup", "hold"):
                slack = values[f"{group}_{check}"]
                if slack is None:
                    failures.append(f"{slice_name} {group} {check}: no timed path")
                elif slack < 0:
                    failures.append(f"{slice_name} {group} {check}: {slack:+.1f} ps")
    boundary_untimed = sum(values["untimed"] for values in table["boundary"].values())
    counts = [(boundary_untimed, "boundary registers untimed"),
              (table["registers"]["untimed"], "registers untimed"),
              (table["endpoints"]["unconstrained"], "unconstrained endpoints")]
    failures += [f"{count} {what}" for count, what in counts if count]
    return failures


def read_tables(paths):
    tables = {}
    for path in paths:
        found = re.fullmatch(r"table_(SS|FF)_(func|shift)\.txt", path.name)
        if not found:
            raise TableError(f"{path}: not the table of a flat timing run")
        run = (found.group(1), found.group(2))
        if run in tables:
            raise TableError(f"{path}: run {' '.join(run)} given twice")
        tables[run] = read_table(path, *run)
    for run in RUNS:
        if run not in tables:
            raise TableError(f"no table of the {' '.join(run)} run")
    for key in ("slice_netlist", "engine_netlist"):
        if len({table["sources"][key] for table in tables.values()}) != 1:
            raise TableError(f"the runs read different files as {key}")
    return tables


# ----------------------------------------------------------------------------
# Port budgets of the slice
# ----------------------------------------------------------------------------
def port_budget(entries, port, direction, mode):
    key = "input_ns" if direction == "in" else "output_ns"
    matches = [entry for entry in entries
               if key in entry and fnmatch.fnmatchcase(port, entry["name"])
               and mode in entry.get("modes", [mode])]
    if len(matches) != 1:
        raise TableError(f"{len(matches)} port budgets of the slice match {port} in {mode} mode, not one")
    second = tuple(matches[0][key])
    first = FIRST_SET.get((matches[0]["name"], key), second)
    return first, second


def read_budgets(path):
    if not path.is_file():
        raise TableError(f"{path}: missing")
    with path.open("rb") as handle:
        config = tomllib.load(handle)
    entries = config.get("timing", {}).get("port", [])
    if not entries:
        raise TableError(f"{path}: no port budgets")
    return entries


# ----------------------------------------------------------------------------
# Port arrival table
# ----------------------------------------------------------------------------
def ns(value_ps):
    return "--" if value_ps is None else f"{value_ps / 1000:.3f}"


def where(row, bit):
    if row is None:
        return "--"
    return row["slice"] if row[bit] == "-" else f"{row['slice']} {row[bit]}"


def source_lines(tables):
    first = tables[("SS", "func")]["sources"]
    return [
        f"  Slice netlist   {first['slice_netlist']}",
        f"  Slice SPEF      SS {tables[('SS', 'func')]['sources']['slice_spef']}",
        f"                  FF {tables[('FF', 'func')]['sources']['slice_spef']}",
        f"  Engine netlist  {first['engine_netlist']}",
        f"  Engine SPEF     SS {tables[('SS', 'func')]['sources']['engine_spef']}",
        f"                  FF {tables[('FF', 'func')]['sources']['engine_spef']}",
        f"  Constraints     {tables[('SS', 'func')]['sources']['constraints']}, "
        f"{tables[('SS', 'shift')]['sources']['constraints']}",
    ]


def arrival_rows(tables, entries):
    rows = []
    for mode in ("func", "shift"):
        late = tables[("SS", mode)]["ports"]
        early = tables[("FF", mode)]["ports"]
        if set(late) != set(early):
            raise TableError(f"the SS and FF {mode} runs list different ports")
        ports = tables[("SS", mode)]["port_names"]
        # Shift changes only the scan budgets
        if mode == "shift":
            ports = [port for port in ports if port.startswith("scan_")]
        for slice_name in SLICES:
            for port in sorted(ports, key=lambda name: (late[(slice_name, name)]["dir"] != "in", name)):
                at_ss = late[(slice_name, port)]
                at_ff = early[(slice_name, port)]
                first, second = port_budget(entries, port, at_ss["dir"], mode)
                notes = []
                if at_ss["constant"] == at_ss["bits"]:
                    notes.append("constant")
                elif at_ss["max"] is None and at_ff["min"] is None:
                    notes.append("untimed")
                else:
                    if at_ss["max"] is not None and at_ss["max"] / 1000 > second[1] + 1e-9:
                        notes.append("ABOVE MAX")
                    if at_ff["min"] is not None and at_ff["min"] / 1000 < second[0] - 1e-9:
                        notes.append("BELOW MIN")
                    untimed = max(at_ss["untimed"], at_ff["untimed"])
                    if untimed:
                        notes.append(f"{untimed} of {at_ss['bits']} bits untimed")
                rows.append({
                    "mode": mode, "slice": slice_name, "port": port, "dir": at_ss["dir"],
                    "max": at_ss["max"], "max_bit": at_ss["max_bit"],
                    "min": at_ff["min"], "min_bit": at_ff["min_bit"],
                    "first": first, "second": second, "notes": notes,
                })
    return rows


def write_arrivals(path, tables, entries, budget_path):
    rows = arrival_rows(tables, entries)
    form = "{:<6} {:<10} {:<15} {:<4} {:>7} {:<5} {:>7} {:<5} {:>6} {:>6} {:>6} {:>6}  {}"
    text = [
        "Slice port arrivals in flat timing",
        "",
        "Generated file, do not edit. Written by scripts/flat_reports.py (make flat or",
        "make port-arrivals) from the tables of scripts/flat_timing.tcl, from these inputs:",
        "",
        *source_lines(tables),
        f"  Budgets         {budget_path} (second set, the first differs for req_* only)",
        "",
        "Max is the latest arrival at SS and min the earliest at FF, in ns from the mean",
        "clock arrival at the registers of the same slice, late at SS and early at FF,",
        "which is the reference of the slice's own port budgets. An input is read at the",
        "driver of its net outside the slice. An output is given as the output delay",
        "at which the slice alone would see the required time that the flat design puts",
        "on the output's driver. The bit is the worst bit of a bus. A row is flagged",
        "when max lies above the second budget's max or min below its min. Shift rows",
        "cover the scan ports only.",
        "",
        form.format("mode", "instance", "port", "dir", "max", "bit", "min", "bit",
                    "first", "", "second", "", "flag").rstrip(),
        form.format("", "", "", "", "ns", "", "ns", "", "max", "min", "max", "min", "").rstrip(),
    ]
    for row in rows:
        text.append(form.format(
            row["mode"], row["slice"], row["port"], row["dir"],
            ns(row["max"]), row["max_bit"] if row["max"] is not None else "--",
            ns(row["min"]), row["min_bit"] if row["min"] is not None else "--",
            f"{row['first'][1]:.2f}", f"{row['first'][0]:.2f}",
            f"{row['second'][1]:.2f}", f"{row['second'][0]:.2f}",
            ", ".join(row["notes"])).rstrip())

    text += ["", "Worst over the eight instances:", ""]
    form = "{:<6} {:<15} {:>7} {:<16} {:>7} {:<16} {:>6} {:>6}  {}"
    text.append(form.format("mode", "port", "max", "at", "min", "at", "max", "min", "flag"))
    for mode in ("func", "shift"):
        for port in dict.fromkeys(row["port"] for row in rows if row["mode"] == mode):
            group = [row for row in rows if row["mode"] == mode and row["port"] == port]
            latest = max((row for row in group if row["max"] is not None), key=lambda row: row["max"], default=None)
            earliest = min((row for row in group if row["min"] is not None), key=lambda row: row["min"], default=None)
            flags = sorted({note for row in group for note in row["notes"] if note.isupper()})
            flagged = sum(1 for row in group if any(note.isupper() for note in row["notes"]))
            shared = [note for note in ("constant", "untimed") if all(note in row["notes"] for row in group)]
            text.append(form.format(
                mode, port,
                ns(latest["max"]) if latest else "--",
                where(latest, "max_bit"),
                ns(earliest["min"]) if earliest else "--",
                where(earliest, "min_bit"),
                f"{group[0]['second'][1]:.2f}", f"{group[0]['second'][0]:.2f}",
                f"{', '.join(flags)} in {flagged} of {len(group)}" if flags else ", ".join(shared)).rstrip())

    flagged = [row for row in rows if any(note.isupper() for note in row["notes"])]
    text += ["", f"{len(flagged)} of {len(rows)} rows flagged against the second budget set.", ""]
    path.write_text("\n".join(text))


# ----------------------------------------------------------------------------
# Hand-off report
# ----------------------------------------------------------------------------
def signed(value):
    return "--" if value is None else f"{value:+.1f}"


def worst_of(values, groups, check):
    found = [(values[f"{group}_{check}"], group) for group in groups if values[f"{group}_{check}"] is not None]
    return min(found) if found else (None, "--")


def write_handoff(path, tables):
    text = [
        "Flat timing hand-off of agg_engine and its eight agg_slice instances",
        "",
        "Generated file, do not edit. Written by scripts/flat_reports.py (make flat)",
        "from the tables of scripts/flat_timing.tcl, from these inputs:",
        "",
        *source_lines(tables),
        "",
        "",
        "1. Boundary slack",
        "",
        "Worst slack in ps of the paths through each instance's inputs (req_*,",
        "core_rst_n, scan_in) and outputs (rsp_*, scan_out), setup at SS and hold at",
        "FF, with the port group that sets it. A scan_out path that enters the same",
        "slice again at the next scan_in counts on both sides.",
    ]
    form = "{:<11} {:>9} {:<9} {:>9} {:<9} {:>9} {:<9} {:>9} {:<9}"
    overall = {}
    for mode in ("func", "shift"):
        text += ["", f"Mode {mode}", "",
                 form.format("instance", "input", "", "input", "", "output", "", "output", "").rstrip(),
                 form.format("", "setup", "", "hold", "", "setup", "", "hold", "").rstrip()]
        setup = tables[("SS", mode)]["boundary"]
        hold = tables[("FF", mode)]["boundary"]
        for slice_name in SLICES:
            cells = []
            for groups in (INPUT_GROUPS, OUTPUT_GROUPS):
                for values, check in ((setup[slice_name], "setup"), (hold[slice_name], "hold")):
                    slack, group = worst_of(values, groups, check)
                    cells += [signed(slack), group if slack is not None else "untimed"]
            text.append(form.format(slice_name, *cells).rstrip())
        missing = [group for group in GROUPS
                   if all(setup[name][f"{group}_setup"] is None and hold[name][f"{group}_hold"] is None
                          for name in SLICES)]
        untimed = sum(setup[name]["untimed"] for name in SLICES)
        if untimed:
            text += ["", f"In {mode} mode {untimed} registers next to the slice ports get no clock edge",
                     "in the timer, so paths through them are not in these figures."]
        if missing:
            text.append(f"No path through {', '.join(missing)} is timed in any instance in {mode} mode.")

    for (corner, mode), table in tables.items():
        for slice_name in SLICES:
            for check in ("setup", "hold"):
                slack, group = worst_of(table["boundary"][slice_name], GROUPS, check)
                if slack is not None and (check not in overall or slack < overall[check][0]):
                    overall[check] = (slack, f"{slice_name} {group}, {corner} {mode}")
    text += ["", "Worst boundary slack over the eight instances, both corners and both modes:", ""]
    for check in ("setup", "hold"):
        slack, place = overall.get(check, (None, "no timed path"))
        text.append(f"  {check:<6} {signed(slack):>8} ps  ({place})")

    text += [
        "", "",
        "2. Clock arrival",
        "",
        "Late arrival in ps of the rising edge of core_clk in functional mode, at the",
        "cells that each slice's clock pin drives and as the mean over each slice's",
        "registers.",
        "",
    ]
    form = "{:<11} {:>8} {:>10} {:>8} {:>10}"
    text.append(form.format("instance", "SS pin", "SS regs", "FF pin", "FF regs"))
    for name in SLICES + ["engine"]:
        ss = tables[("SS", "func")]["clock"][name]
        ff = tables[("FF", "func")]["clock"][name]
        cells = [ss["pin_late"], ss["regs_late"], ff["pin_late"], ff["regs_late"]]
        text.append(form.format(name, *("--" if value is None else f"{value:.1f}" for value in cells)))
    text += [
        "",
        f"Spread in ps between the eight slices, against the limit of {SPREAD_LIMIT_PS:.0f} ps in",
        "section 8 of the Mapocho-AGG Engine Specification.",
        "",
    ]
    form = "{:<6} {:<6} {:>8} {:>15} {:>15}  {}"
    text.append(form.format("corner", "mode", "pins", "register means", "all registers", "").rstrip())
    for corner, mode in RUNS:
        pins, means, registers = tables[(corner, mode)]["spread"]
        note = "" if max(pins, means) < SPREAD_LIMIT_PS else "ABOVE LIMIT"
        text.append(form.format(corner, mode, f"{pins:.1f}", f"{means:.1f}", f"{registers:.1f}", note).rstrip())

    text += [
        "", "",
        "3. Engine's own worst paths",
        "",
        "Paths that start and end in the engine, at its registers or ports, and so",
        "cross no slice, setup at SS and hold at FF, slack in ps.",
    ]
    for mode in ("func", "shift"):
        for corner, check in (("SS", "setup"), ("FF", "hold")):
            rows = [row for row in tables[(corner, mode)]["engine"] if row[0] == check]
            text += ["", f"{corner} {mode} {check}", ""]
            if not rows:
                text.append("  no timed path")
            for _, slack, start, end in rows:
                text.append(f"  {signed(slack):>8}  {start} -> {end}")

    text += ["", "", "4. Whole design and verdict", ""]
    form = "{:<6} {:<6} {:>10} {:>10} {:>10} {:>10}"
    text.append(form.format("corner", "mode", "setup WNS", "setup TNS", "hold WNS", "hold TNS"))
    for corner, mode in RUNS:
        setup_wns, setup_tns, hold_wns, hold_tns = tables[(corner, mode)]["whole"]
        text.append(form.format(corner, mode, signed(setup_wns), f"{setup_tns:.1f}", signed(hold_wns), f"{hold_tns:.1f}"))

    text += [
        "",
        "Registers of both levels and endpoints in each run. A register is untimed",
        "when the edge that triggers it does not reach its clock pin, and a boundary",
        "register is one next to a slice port. Spare flops have their clock tied",
        "and are counted apart, as are endpoints of spare cells.",
        "",
    ]
    form = "{:<6} {:<6} {:>9} {:>8} {:>9} {:>6} {:>14} {:>6}"
    text.append(form.format("corner", "mode", "clocked", "untimed", "boundary", "spare", "unconstrained", "spare"))
    text.append(form.format("", "", "registers", "", "untimed", "", "endpoints", "").rstrip())
    for corner, mode in RUNS:
        table = tables[(corner, mode)]
        boundary_untimed = sum(values["untimed"] for values in table["boundary"].values())
        text.append(form.format(corner, mode, table["registers"]["clocked"], table["registers"]["untimed"],
                                boundary_untimed, table["registers"]["spare"],
                                table["endpoints"]["unconstrained"], table["endpoints"]["spare"]))
    text.append("")
    for corner, mode in RUNS:
        text.append(tables[(corner, mode)]["verdict_line"])

    failures = [f"{corner} {mode}: {failure}" for corner, mode in RUNS
                for failure in run_failures(tables[(corner, mode)])]
    text += ["", f"Boundary check: {'FAIL' if failures else 'PASS'}"]
    text += [f"  {failure}" for failure in failures]
    text.append("")
    path.write_text("\n".join(text))
    return failures


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", type=Path)
    parser.add_argument("--handoff", type=Path)
    parser.add_argument("--arrivals", type=Path)
    parser.add_argument("--budgets", type=Path, default=Path("signoff/agg_slice_common.toml"))
    arguments = parser.parse_args()
    if not arguments.handoff and not arguments.arrivals:
        parser.error("give --handoff, --arrivals or both")

    try:
        tables = read_tables(arguments.tables)
        if arguments.arrivals:
            write_arrivals(arguments.arrivals, tables, read_budgets(arguments.budgets), arguments.budgets)
            print(f"flat_reports: wrote {arguments.arrivals}")
        if arguments.handoff:
            failures = write_handoff(arguments.handoff, tables)
            print(f"flat_reports: wrote {arguments.handoff}")
            if failures:
                for failure in failures:
                    print(f"flat_reports: FAIL {failure}")
                return 1
    except (TableError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"flat_reports: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
