#!/usr/bin/env python3
# ============================================================================
# ingress_branches.py : table of the ingress branches and their hold cells
# ============================================================================
"""Joins the FF hold and SS setup rows of ingress_branches.tcl into one table.
The hold slack without padding is the FF slack less the cell delay of the
hold cells on that path, with the wires left as they are."""
import argparse
import csv
import statistics
import sys

FIELDS = ["port", "endpoint", "slack_ps", "hold_cells", "hold_delay_ps"]


def fail(message):
    sys.exit(f"ingress_branches: FAIL, {message}")


def read_rows(path):
    try:
        with open(path) as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            if reader.fieldnames != FIELDS:
                fail(f"{path} has the columns {reader.fieldnames}, not {FIELDS}")
            rows = list(reader)
    except OSError as error:
        fail(f"{path} can't be read ({error.strerror})")
    if not rows:
        fail(f"{path} holds no row")
    table = {}
    for row in rows:
        try:
            row["slack"] = float(row["slack_ps"])
            row["delay"] = float(row["hold_delay_ps"])
        except ValueError:
            fail(f"{path}: row {row} can't be read")
        row["cells"] = [cell for cell in row["hold_cells"].split(",") if cell]
        table[(row["port"], row["endpoint"])] = row
    return table


def short(endpoint):
    return endpoint.replace("$_DFFE_PP_", "").replace("$_SDFF_PP0_", "").replace("$_DFF_PN0_", "") \
        .replace("$_DFF_P_", "").replace("u_ingress.", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--hold", required=True, help="FF rows, min delay")
    parser.add_argument("--setup", required=True, help="SS rows, max delay")
    parser.add_argument("--summary", default="in_data", help="port bus given as one summary row")
    parser.add_argument("--margin", type=float, default=9.0, help="the flow's hold margin, ps")
    args = parser.parse_args()

    hold = read_rows(args.hold)
    setup = read_rows(args.setup)
    missing = sorted(set(hold) ^ set(setup))
    if missing:
        fail(f"{len(missing)} branches timed at one corner only, such as {missing[0]}")

    header = ("Port", "Branch", "FF hold, padded", "FF hold, bare", "SS setup", "Hold cells", "FF delay",
              "SS delay")
    lines = []
    summary = []
    for key in sorted(hold, key=lambda key: (key[0].startswith(args.summary), key)):
        early, late = hold[key], setup[key]
        if early["cells"] != late["cells"]:
            note = f"{','.join(early['cells']) or '-'} at FF, {','.join(late['cells']) or '-'} at SS"
        else:
            note = ", ".join(early["cells"]) or "none"
        bare = early["slack"] - early["delay"]
        if key[0].startswith(args.summary):
            summary.append((early["slack"], bare, late["slack"], len(early["cells"]), early["delay"], late["delay"]))
            continue
        lines.append((key[0], short(key[1]), f"{early['slack']:+.1f}", f"{bare:+.1f}", f"{late['slack']:+.1f}", note,
                      f"{early['delay']:.1f}", f"{late['delay']:.1f}"))

    if summary:
        columns = list(zip(*summary))
        def spread(values, digits=1):
            return f"{min(values):+.{digits}f} to {max(values):+.{digits}f}"
        cells = sum(columns[3])
        lines.append((f"{args.summary} ({len(summary)})", "T0 data registers", spread(columns[0]), spread(columns[1]),
                      spread(columns[2]), f"{cells} on {sum(1 for count in columns[3] if count)} paths",
                      f"{min(columns[4]):.1f} to {max(columns[4]):.1f}",
                      f"{min(columns[5]):.1f} to {max(columns[5]):.1f}"))

    widths = [max(len(header[index]), *(len(line[index]) for line in lines)) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for line in lines:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    print(rule)

    bare = [hold[key]["slack"] - hold[key]["delay"] for key in hold]
    needing = sum(1 for value in bare if value < args.margin)
    print(f"\ningress_branches: {len(hold)} branches, {needing} below the {args.margin:.0f} ps margin without "
          f"padding, {len({cell for row in hold.values() for cell in row['cells']})} hold cells on their FF paths")


if __name__ == "__main__":
    main()
