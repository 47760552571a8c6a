#!/usr/bin/env python3
# ============================================================================
# equiv_job.py : eqcheck job files and netlist copies
# ============================================================================
import argparse
import fnmatch
import json
import re
import sys


# ----------------------------------------------------------------------------
# Netlist copy
# ----------------------------------------------------------------------------
def copy_netlist(arguments):
    with open(arguments.source) as source:
        text = source.read()

    # Port list and declaration of each removed output
    for port in arguments.remove_port:
        header = re.search(r"\bmodule\s+[A-Za-z_][\w$]*\s*\((.*?)\);", text, re.S)
        if header is None:
            sys.exit(f"equiv_job: no module header in {arguments.source}")
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            sys.exit(f"equiv_job: port {port} not in {arguments.source}")
        names.remove(port)
        text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]

        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text)
        if count != 1:
            sys.exit(f"equiv_job: no single output declaration of {port}")

    # Physical cells without pins
    # An instance of such a cell with any connection stops the copy, because it
    # could carry logic that the check would then miss.
    dropped = 0
    kept = []
    for line in text.splitlines(keepends=True):
        words = line.split()
        if words and any(fnmatch.fnmatchcase(words[0], pattern) for pattern in arguments.drop_cell):
            if not re.fullmatch(r"\s*\S+\s+\S+\s*\(\s*\)\s*;\s*", line):
                sys.exit(f"equiv_job: connected instance of a dropped cell: {line.strip()}")
            dropped += 1
            continue
        kept.append(line)

    with open(arguments.target, "w") as target:
        target.write("".join(kept))
    print(f"equiv_job: {arguments.target}: ports removed {len(arguments.remove_port)}, cells dropped {dropped}")


# ----------------------------------------------------------------------------
# Job file
# ----------------------------------------------------------------------------
def quoted(values):
    return "[" + ", ".join(f"'{value}'" for value in values) + "]"


def write_job(arguments):
    with open(arguments.design) as design_file:
        design = json.load(design_file)
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]

    boxes = arguments.reference + ".boxes"
    lines = [
        "input_paths:",
        f"  - {quoted([arguments.reference, boxes])}",
        f"  - {quoted([arguments.netlist, boxes])}",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(arguments.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
    ]

    # Crossings between the clocks are left to the crossing check of sign-off
    if len(clocks) > 1:
        lines.append("control_rule: off")

    if arguments.constant:
        held = ", ".join(arguments.constant)
        lines.append(f"constants: {{{held}}}")

    lines += [
        f"budget_wall_s: {arguments.budget}",
        f"report_json: '{arguments.report}'",
        f"log_file: '{arguments.log}'",
    ]

    with open(arguments.output, "w") as job:
        job.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(prog="equiv_job.py")
    commands = parser.add_subparsers(dest="command", required=True)

    netlist = commands.add_parser("netlist", help="copy a flat netlist for the check")
    netlist.add_argument("source")
    netlist.add_argument("target")
    netlist.add_argument("--remove-port", action="append", default=[], metavar="PORT")
    netlist.add_argument("--drop-cell", action="append", default=[], metavar="PATTERN")
    netlist.set_defaults(run=copy_netlist)

    job = commands.add_parser("job", help="write the job file")
    job.add_argument("--design", required=True, help="design description (JSON)")
    job.add_argument("--reference", required=True)
    job.add_argument("--netlist", required=True)
    job.add_argument("--lib", action="append", required=True)
    job.add_argument("--constant", action="append", default=[], metavar="PORT: VALUE")
    job.add_argument("--budget", type=int, default=300, metavar="SECONDS")
    job.add_argument("--report", default="out/report.json")
    job.add_argument("--log", default="out/eqcheck.log")
    job.add_argument("-o", "--output", required=True)
    job.set_defaults(run=write_job)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
