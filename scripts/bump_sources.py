#!/usr/bin/env python3
# ============================================================================
# bump_sources.py : supply sources of the engine from its bump pins
# ============================================================================
"""Writes the [power] sources of a sign-off configuration from a DEF's bump pins.

Usage: bump_sources.py --def FINAL.def --config signoff/agg_engine.toml [--check]

Each M9 pin of VDD or VSS is one bump pad over one strap. It stands for four
source points on the strap's centre line, 4 um apart along the pad. The block
between the two marker lines of the configuration is replaced; with --check
the script only fails when the block differs from what the DEF gives.
"""

import argparse
import re
import sys
from pathlib import Path

BEGIN = "# Begin of the bump sources, written by scripts/bump_sources.py"
END = "# End of the bump sources"
OFFSETS_UM = (-6.0, -2.0, 2.0, 6.0)


def read_pins(path):
    text = Path(path).read_text()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    pins_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not match or not pins_section:
        raise ValueError(f"{path}: no UNITS or PINS section")
    dbu = int(match.group(1))
    pins = {"VDD": [], "VSS": []}
    for entry in pins_section.group(1).split("\n    - ")[1:]:
        name = entry.split()[0]
        if name not in pins:
            continue
        for port in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ FIXED \( (-?\d+) (-?\d+) \) N",
                                entry):
            layer, lx, ly, ux, uy, x, y = port.groups()
            if layer != "M9":
                continue
            centre_x = (int(x) + (int(lx) + int(ux)) / 2) / dbu
            centre_y = (int(y) + (int(ly) + int(uy)) / 2) / dbu
            pins[name].append((centre_x, centre_y))
    for name, found in pins.items():
        if not found:
            raise ValueError(f"{path}: no M9 pin of {name}")
    return pins


def sources_block(pins):
    lines = [BEGIN]
    for name in ("VDD", "VSS"):
        points = sorted(((x, y + offset) for x, y in pins[name] for offset in OFFSETS_UM),
                        key=lambda point: (round(point[1], 3), point[0]))
        lines.append(f"sources.{name} = [")
        for start in range(0, len(points), 4):
            row = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points[start:start + 4])
            lines.append(f"  {row},")
        lines.append("]")
    lines.append(END)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    try:
        pins = read_pins(args.def_file)
        config = Path(args.config).read_text()
    except (OSError, ValueError) as error:
        print(f"bump sources: FAIL, {error}")
        return 1
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if len(pattern.findall(config)) != 1:
        print(f"bump sources: FAIL, {args.config} has no single marked block")
        return 1
    block = sources_block(pins)
    counts = ", ".join(f"{name} {len(pins[name])} pads" for name in pins)
    if args.check:
        same = pattern.search(config).group(0) == block
        print(f"bump sources: {'PASS' if same else 'FAIL'}, {counts}, "
              f"{'as' if same else 'not as'} in {args.config}")
        return 0 if same else 1
    Path(args.config).write_text(pattern.sub(lambda _: block, config))
    print(f"bump sources: {counts} written to {args.config}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
