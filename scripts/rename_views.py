#!/usr/bin/env python3
# ============================================================================
# rename_views.py : hand-off views under the derivative's cell names
# ============================================================================
"""Copies one level's views with its cells renamed.

Usage: rename_views.py --source DIR --stem agg_slice --target DIR --name agg_slice48
                       --rename agg_slice=agg_slice48 [--rename ..]

Text views (LEF, Liberty, netlist, SPEF, SDC) have each listed module name
replaced as a whole word, with the Liberty library names of the corners
(NAME_ss, NAME_tt, NAME_ff), and the GDS has the cells of those names
renamed.
Exit status 1 when a view is missing or does not name its own cell.
"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

TEXT_VIEWS = [".lef", ".v", "_ss.lib", "_tt.lib", "_ff.lib", "_ss.spef", "_tt.spef", "_ff.spef",
              "_func.sdc", "_shift.sdc"]


def fail(message):
    print(f"rename_views: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--source", required=True)
    parser.add_argument("--stem", required=True)
    parser.add_argument("--target", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--rename", action="append", required=True, metavar="OLD=NEW")
    arguments = parser.parse_args()

    pairs = [pair.split("=", 1) for pair in arguments.rename]
    source, target = Path(arguments.source), Path(arguments.target)
    target.mkdir(parents=True, exist_ok=True)

    # Text views
    for suffix in TEXT_VIEWS:
        path = source / f"{arguments.stem}{suffix}"
        if not path.is_file():
            fail(f"{path} is missing")
        text = path.read_text()
        for old, new in pairs:
            text, count = re.subn(rf"\b{re.escape(old)}(_ss|_tt|_ff)?\b", rf"{new}\1", text)
            if old == arguments.stem and count == 0:
                fail(f"{path} does not name {old}")
        (target / f"{arguments.name}{suffix}").write_text(text)
        print(f"rename_views: {arguments.name}{suffix} from {path.name}")

    # Layout
    gds = source / f"{arguments.stem}.gds"
    if not gds.is_file():
        fail(f"{gds} is missing")
    layout = db.Layout()
    layout.read(str(gds))
    for old, new in pairs:
        if layout.has_cell(old):
            layout.rename_cell(layout.cell(old).cell_index(), new)
        elif old == arguments.stem:
            fail(f"{gds} has no cell {old}")
    layout.write(str(target / f"{arguments.name}.gds"))
    print(f"rename_views: {arguments.name}.gds from {gds.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
