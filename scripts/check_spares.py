#!/usr/bin/env python3
# ============================================================================
# check_spares.py : spare cell groups of a placed or routed level
# ============================================================================
"""Lists the spare groups of a DEF and holds them to the layout settings.

Usage: check_spares.py --def LAYOUT.def --config flow/LEVEL/config.mk --lef A.lef [--lef B.lef ..] [--used LIST]

With --used, the spares named in LIST (instance, master and the inputs left
tied low, a line each, or the single word none) are those that a metal-only
change has put to work.
Each of them must have every other pin on a net of the design, and every
other spare must still be tied.

Where the settings name revision ties (REVISION_TIE_NAMES), every bit must
have a high and a low tie, read exactly one of them, and have the other
within REVISION_TIE_DISTANCE of each load.

Exit status 0 when every check passes, 1 when one fails or an input is missing or unreadable.
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import Report, read_def, read_lef_sizes, read_make_settings  # noqa: E402

SPARE = re.compile(r"spare_g(\d+)_")
NOT_LOGIC = ("TAPCELL", "FILLER", "DECAP", "fakeregfile", "agg_slice")



def read_lef_pins(paths):
    """Direction and use of every signal pin, by master."""
    pins = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                pins[macro] = {}
            elif macro and words[0] == "PIN":
                pin = words[1]
                pins[macro][pin] = {"direction": None, "use": "SIGNAL"}
            elif macro and pin and words[0] == "DIRECTION":
                pins[macro][pin]["direction"] = words[1]
            elif macro and pin and words[0] == "USE":
                pins[macro][pin]["use"] = words[1]
            elif macro and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return pins


def check_ties(report, design, sizes, lef_pins, net_of, pattern, bits, distance_max):
    """Both ties of every revision bit, the one that it reads, and the
    distance from each load to the tie that it does not read."""
    components = design["components"]
    dbu = design["dbu"]

    def centre(name):
        master, x, y, _ = components[name]
        width, height = sizes.get(master, (0.0, 0.0))
        return (x / dbu + width / 2, y / dbu + height / 2)

    pairs = {}
    for name, (master, *_) in components.items():
        found = re.fullmatch(pattern, name)
        if found:
            pairs.setdefault(int(found.group(1)), {})[found.group(2)] = name
    faults = []
    value = 0
    worst = (0.0, "")
    for bit in range(bits):
        pair = pairs.get(bit, {})
        if set(pair) != {"high", "low"}:
            faults.append(f"bit {bit} has ties {sorted(pair) or 'none'}")
            continue
        loads = {}
        for level, name in pair.items():
            master = components[name][0]
            if not master.startswith("TIEHI" if level == "high" else "TIELO"):
                faults.append(f"{name} is a {master}")
            outputs = [pin for pin, entry in lef_pins.get(master, {}).items() if entry["direction"] == "OUTPUT"]
            net = net_of.get((name, outputs[0])) if outputs else None
            loads[level] = [end for end in design["nets"].get(net, []) if end[0] != name]
        read = [level for level in ("high", "low") if loads[level]]
        if len(read) != 1:
            faults.append(f"bit {bit} reads {len(read)} of its ties")
            continue
        if read[0] == "high":
            value |= 1 << bit
        other = pair["low" if read[0] == "high" else "high"]
        for load, _ in loads[read[0]]:
            if load not in components:
                continue
            gap = sum(abs(a - b) for a, b in zip(centre(load), centre(other)))
            if gap > worst[0]:
                worst = (gap, f"{load} of bit {bit}")
    unknown = sorted(set(pairs) - set(range(bits)))
    if unknown:
        faults.append(f"ties of bits {unknown} beyond the {bits} bits")
    report.item("revision ties", not faults,
                f"{bits} bits with a high and a low tie each, reading 0x{value:04X}" if not faults
                else f"{len(faults)} faults: " + "; ".join(faults[:3]))
    report.item("tie distance", not faults and worst[0] <= distance_max,
                f"farthest load {worst[1] or '--'} is {worst[0]:.1f} um from the tie that it does not read "
                f"(limit {distance_max:g} um, Manhattan)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", action="append", required=True, help="layout settings; later files override")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--used", help="spares put to work by a metal-only change")
    arguments = parser.parse_args()

    try:
        settings = {}
        for path in arguments.config:
            settings.update(read_make_settings(path))
        mix = Counter(settings["SPARE_CELLS"].split())
        tie_master = settings["SPARE_TIE_CELL"]
        planned_groups = int(settings["SPARE_GROUPS"])
        stray_groups = int(settings["SPARE_STRAY_GROUPS"])
        buffers = re.compile(settings["SPARE_BUFFER_NAMES"])
        distance_max = float(settings["SPARE_MAX_DISTANCE"])
        tie_names = settings.get("REVISION_TIE_NAMES")
        if tie_names:
            tie_bits = int(settings["REVISION_BITS"])
            tie_distance = float(settings["REVISION_TIE_DISTANCE"])
        sizes = read_lef_sizes(arguments.lef)
        lef_pins = read_lef_pins(arguments.lef)
        design = read_def(arguments.def_file)
        for master in list(mix) + [tie_master]:
            if master not in sizes or master not in lef_pins:
                raise KeyError(f"{master} has no LEF view")
        used = {}
        kept_tied = {}
        none_used = False
        if arguments.used:
            for line in Path(arguments.used).read_text().splitlines():
                if line.strip() == "none":
                    none_used = True
                elif line.strip() and not line.startswith("#"):
                    instance, master, *tied = line.split()
                    used[instance] = master
                    kept_tied[instance] = set(tied)
            if not used and not none_used:
                raise ValueError(f"{arguments.used} names no spare and does not say none")
            if used and none_used:
                raise ValueError(f"{arguments.used} names spares and also says none")
    except (OSError, ValueError, AttributeError, KeyError) as error:
        print(f"FAIL  input            {error}")
        return 1

    dbu = design["dbu"]
    components = design["components"]
    report = Report()

    # Connections by pin
    net_of = {}
    for net, ends in design["nets"].items():
        for end in ends:
            net_of[end] = net

    # ------------------------------------------------------------------------
    # Groups and their cells
    # ------------------------------------------------------------------------
    groups = {}
    for name, (master, x, y, _) in components.items():
        match = SPARE.match(name)
        if match:
            groups.setdefault(int(match.group(1)), []).append((name, master, x, y))
    spares = {name for cells in groups.values() for name, *_ in cells}

    unknown = sorted({inst for ends in design["nets"].values() for inst, _ in ends
                      if inst != "PIN" and inst not in components})
    report.item("def", not unknown and bool(components),
                f"{len(components)} components, {len(design['nets'])} nets"
                + (f"; nets name {len(unknown)} missing components, first {unknown[0]}" if unknown else ""))

    centres = {}
    lacking = []
    area = 0.0
    print(f"{'group':<6} {'x (um)':>8} {'y (um)':>8} {'cells':>6}  masters")
    for index in sorted(groups):
        cells = groups[index]
        found = Counter(master for _, master, *_ in cells if master != tie_master)
        ties = sum(1 for _, master, *_ in cells if master == tie_master)
        points = []
        for _, master, x, y in cells:
            width, height = sizes.get(master, (0.0, 0.0))
            points.append((x / dbu + width / 2, y / dbu + height / 2))
            area += width * height
        centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        centres[index] = centre
        missing = mix - found
        if missing or not ties:
            lacking.append(f"g{index:02d} lacks " + ", ".join(
                [f"{count} {master}" for master, count in sorted(missing.items())] + ([] if ties else ["its tie cell"])))
        listed = ", ".join(f"{master.split('_ASAP7')[0]}" + (f" x{count}" if count > 1 else "")
                           for master, count in sorted(found.items()))
        print(f"g{index:02d}    {centre[0]:8.1f} {centre[1]:8.1f} {len(cells):6d}  {listed}, {ties} tie")

    # Groups are numbered from 0 as they are placed, so a gap is a lost group
    gaps = sorted(set(range(max(groups, default=-1) + 1)) - set(groups))
    report.item("groups", planned_groups <= len(groups) <= planned_groups + stray_groups and not gaps,
                f"{len(groups)} groups, {planned_groups} planned by unit and up to {stray_groups} for stray logic"
                + (f"; group {', '.join(f'g{index:02d}' for index in gaps)} missing" if gaps else ""))
    report.item("mix", bool(groups) and not lacking,
                f"each group holds {sum(mix.values())} cells of the mix and a tie cell"
                if not lacking else "; ".join(lacking[:4]))

    # ------------------------------------------------------------------------
    # Connections
    # ------------------------------------------------------------------------
    # Every input of a spare sits on a net that a tie cell of the spares
    # drives and that holds nothing but spare inputs, so no spare is on a
    # scan chain, a clock or any net of the design. Outputs stay open.
    floating = []
    foreign = []
    driven = []
    idle = []
    wrong = [f"{name} is not a spare" for name in used if name not in spares]
    wrong += [f"{name} is a {components[name][0]}, listed as {master}" for name, master in used.items()
              if name in spares and components[name][0] != master]
    for name in sorted(spares & set(used)):
        master = components[name][0]
        for pin, entry in lef_pins[master].items():
            if entry["use"] in ("POWER", "GROUND"):
                continue
            net = net_of.get((name, pin))
            ends = design["nets"].get(net, [])
            on_tie = any(components.get(inst, ("",))[0] == tie_master for inst, _ in ends)
            if pin in kept_tied.get(name, set()):
                if not on_tie:
                    idle.append(f"{name}/{pin} should stay on its tie net")
            elif net is None or len(ends) < 2:
                idle.append(f"{name}/{pin} joins no other pin")
            elif on_tie:
                idle.append(f"{name}/{pin} is still on the tie net {net}")
    for name in sorted(spares - set(used)):
        master = components[name][0]
        for pin, entry in lef_pins[master].items():
            if entry["use"] in ("POWER", "GROUND"):
                continue
            net = net_of.get((name, pin))
            if entry["direction"] == "OUTPUT":
                if net and len(design["nets"][net]) > 1 and master != tie_master:
                    driven.append(f"{name}/{pin} drives {net}")
                continue
            if net is None:
                floating.append(f"{name}/{pin}")
                continue
            ends = design["nets"][net]
            drivers = [(inst, end) for inst, end in ends
                       if inst in components and lef_pins.get(components[inst][0], {}).get(end, {}).get("direction") == "OUTPUT"]
            strangers = [f"{inst}/{end}" for inst, end in ends if inst not in spares]
            if len(drivers) != 1 or components[drivers[0][0]][0] != tie_master:
                floating.append(f"{name}/{pin} on {net}, not driven by one tie cell")
            if strangers:
                foreign.append(f"{name}/{pin} on {net} with {strangers[0]}")
    report.item("inputs tied", not floating,
                "every spare input on a tie net" if not floating
                else f"{len(floating)} inputs: " + "; ".join(floating[:3]))
    report.item("own nets", not foreign,
                "no spare on a scan chain, clock or design net" if not foreign
                else f"{len(foreign)} pins: " + "; ".join(foreign[:3]))
    report.item("outputs open", not driven,
                "no spare output drives a net" if not driven else f"{len(driven)} outputs: " + "; ".join(driven[:3]))
    if none_used:
        report.item("used", True, "the change puts no spare to work")
    if used:
        report.item("used", not idle and not wrong,
                    f"{len(used)} spares put to work, every pin on a design net but "
                    f"{sum(len(pins) for pins in kept_tied.values())} inputs kept low on their tie nets"
                    if not idle and not wrong
                    else f"{len(idle) + len(wrong)} faults: " + "; ".join((wrong + idle)[:3]))
        by_master = Counter(components[name][0] for name in spares if components[name][0] != tie_master)
        taken = Counter(used.values())
        for master in sorted(by_master):
            print(f"INFO  used             {master:<24} {taken[master]:3d} used, "
                  f"{by_master[master] - taken[master]:3d} left")

    if tie_names:
        check_ties(report, design, sizes, lef_pins, net_of, tie_names, tie_bits, tie_distance)

    # ------------------------------------------------------------------------
    # Distance from the logic
    # ------------------------------------------------------------------------
    cell_area = 0.0
    worst = (0.0, "")
    for name, (master, x, y, _) in components.items():
        if name in spares or master.startswith(NOT_LOGIC):
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        cell_area += width * height
        if buffers.fullmatch(name):
            continue
        if not centres:
            continue
        cx, cy = x / dbu + width / 2, y / dbu + height / 2
        nearest = min(abs(cx - gx) + abs(cy - gy) for gx, gy in centres.values())
        if nearest > worst[0]:
            worst = (nearest, name)
    report.item("distance", bool(centres) and worst[0] <= distance_max,
                f"farthest logic cell {worst[1] or '--'} is {worst[0]:.1f} um from its nearest group "
                f"(plan {distance_max:.0f} um, Manhattan)")
    share = 100.0 * area / cell_area if cell_area else 0.0
    print(f"INFO  area             {area:.1f} um2 of spares, {share:.2f}% of the other {cell_area:.0f} um2 of standard cells")

    print(f"{'FAILED' if report.failures else 'PASSED'}: {report.failures} of the checks failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
