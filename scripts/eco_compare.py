#!/usr/bin/env python3
# ============================================================================
# eco_compare.py : wiring of a metal-only ECO against its base
# ============================================================================
"""Nets whose wires differ between two routed DEFs, the layers of the
shapes that changed, and the wire added, from the regular wiring of NETS.

Usage: eco_compare.py --base BASE.def --eco ECO.def [--report FILE]
"""
import argparse
import re
import sys
from collections import Counter, defaultdict


def read_nets(path):
    """Regular wiring of each net as a set of segments (layer, points)."""
    nets = {}
    units = 1000.0
    section = False
    current = None
    layer = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS"):
                section = True
                continue
            if line.startswith("END NETS"):
                break
            if not section:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                current = stripped.split()[1].replace("\\", "")
                nets[current] = set()
                continue
            if current is None:
                continue
            found = re.match(r"(?:\+\s+ROUTED|NEW)\s+(\S+)\s+(.*)", stripped)
            if found:
                layer = found.group(1)
                nets[current].add((layer, re.sub(r"\s+", " ", found.group(2).rstrip(";").strip())))
            if stripped.endswith(";"):
                current = None
    return nets, units


def segment_length(text, units):
    points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", text)
    length = 0.0
    previous = None
    for x, y in points:
        if previous is not None:
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            length += abs(x - previous[0]) + abs(y - previous[1])
        else:
            x, y = int(x), int(y)
        previous = (x, y)
    return length / units


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--report")
    arguments = parser.parse_args()
    try:
        base, units = read_nets(arguments.base)
        eco, _ = read_nets(arguments.eco)
    except OSError as error:
        print(f"eco_compare: FAIL, {error}")
        return 1
    if not base or not eco:
        print("eco_compare: FAIL, a DEF has no NETS section")
        return 1

    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    changed = sorted(name for name in set(base) & set(eco) if base[name] != eco[name])
    layers = Counter()
    length = defaultdict(float)
    for name in changed + added:
        old = base.get(name, set())
        for layer_name, text in eco[name] - old:
            layers[layer_name] += 1
            length[layer_name] += segment_length(text, units)
        for layer_name, text in old - eco[name]:
            layers[layer_name] += 1
            length[layer_name] -= segment_length(text, units)
    lines = [f"nets rerouted   {len(changed)} of {len(base)}, {len(added)} new, {len(removed)} gone"]
    for name in changed + added:
        lines.append(f"  {name}")
    lines.append("layers changed  " + (", ".join(f"{name} ({layers[name]} shapes, {length[name]:+.1f} um)"
                                               for name in sorted(layers)) or "none"))
    lines.append(f"wire added      {sum(length.values()):+.1f} um")
    text = "\n".join(lines)
    print(text)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text + "\n")
    if removed:
        print(f"eco_compare: FAIL, {len(removed)} nets of the base are gone, first {removed[0]}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
