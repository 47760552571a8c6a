#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed layout against floorplan and scan targets
# ============================================================================
"""Holds a placed DEF and the layout settings to the floorplan and scan targets.

Usage: check_floorplan.py --design agg_slice --def PLACED.def --config flow/agg_slice/config.mk [--config ..]
                          --limits signoff/agg_slice.limits.toml --lef A.lef [--lef B.lef ..]

Exit status 0 when every check passes, 1 when one fails or an input is missing or unreadable.
"""

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}

TARGETS = {
    "agg_slice": {
        "aspect": (2.25, 2.75),
        "utilization": (52.0, 54.0),
        "sides": {
            "west": ["req_*", "core_rst_n"],
            "east": ["rsp_*"],
            "south": ["scan_*", "core_clk"],
        },
        "centred": ["core_clk"],
        "chains": 4,
        "balanced": 4,
        "spread_max": 1,
    },
    "agg_engine": {
        "aspect": None,
        "utilization": None,
        "utilization_cap": 80.0,
        "sides": {
            "west": ["in_*", "core_clk", "core_rst_n"],
            "east": ["out_*"],
            "north": ["ring_*"],
            "south": ["scan_*"],
        },
        "centred": [],
        "chains": 9,
        "balanced": 8,
        "deviation_max": 5.0,
        "channel_max_um": 12.0,
    },
}

# The derivative keeps the product's slice height and grows east, so its
# aspect follows from 53% utilization with twelve macros
TARGETS["agg_slice48"] = dict(TARGETS["agg_slice"], aspect=(3.3, 3.6))
TARGETS["agg_engine48"] = TARGETS["agg_engine"]


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def unescape(name):
    return name.replace("\\", "")


def read_make_settings(path):
    settings = {}
    text = re.sub(r"\\\n\s*", " ", Path(path).read_text())
    for line in text.splitlines():
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?([A-Z0-9_]+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match and "$(" not in match.group(2):
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": set()}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        design["rows"].append((x, y, x + count * step))

    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for statement in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][unescape(name)] = (master, int(x), int(y), orient)

    section = text[text.index("\nPINS"):text.index("END PINS")]
    for statement in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not match:
            continue
        layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                            statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        design["pins"][unescape(match.group(1))] = {
            "net": unescape(match.group(2)),
            "layers": {layer for layer, *_ in layers},
            "at": (int(place.group(1)), int(place.group(2))) if place else None,
        }

    section = text[text.index("\nNETS"):text.index("END NETS")]
    for statement in section.split(";"):
        match = re.search(r"-\s+(\S+)", statement)
        if not match:
            continue
        # Connections come before the first property, routing among them
        connections = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        ends = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
        design["nets"][unescape(match.group(1))] = ends

    if "\nSPECIALNETS" in text:
        section = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+|Pad)\s", section))
    return design


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<16} {detail}")
        if not passed:
            self.failures += 1


class QuietReport(Report):
    def item(self, name, passed, detail):
        if not passed:
            self.failures += 1


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 99


def check_utilization(report, design, sizes, settings, target):
    dbu = design["dbu"]
    rows = design["rows"]
    core_lx = min(row[0] for row in rows) / dbu
    core_ux = max(row[2] for row in rows) / dbu
    core_ly = min(row[1] for row in rows) / dbu
    core_uy = (max(row[1] for row in rows) + 270) / dbu
    macros = [(name, entry) for name, entry in design["components"].items() if entry[0] in MACRO_MASTERS]
    for _, entry in macros:
        size = sizes[entry[0]]
        core_uy = max(core_uy, (entry[2] + size[1] * dbu) / dbu)
    width = core_ux - core_lx
    height = core_uy - core_ly
    cell_area = 0.0
    missing = set()
    for master, *_ in design["components"].values():
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        cell_area += sizes[master][0] * sizes[master][1]
    utilization = 100.0 * cell_area / (width * height)
    report.item("lef", not missing, f"{len(missing)} masters without a LEF size" + (f": {sorted(missing)[:5]}" if missing else ""))
    shape = f"{utilization:.1f}% placed in a {width:.1f} x {height:.1f} um core"
    if target["utilization"]:
        low, high = target["utilization"]
        report.item("utilization", low <= utilization <= high, f"{shape} (target {low:.0f}% to {high:.0f}%)")
    else:
        floor = float(settings.get("CORE_UTILIZATION", "0"))
        report.item("utilization", floor <= utilization <= target["utilization_cap"],
                    f"{shape} (floorplan {floor:.0f}%, cap {target['utilization_cap']:.0f}%)")
    if target["aspect"]:
        low, high = target["aspect"]
        report.item("aspect", low <= width / height <= high, f"{width / height:.2f} to 1 (target {low} to {high})")
    return (core_lx, core_ly, core_ux, core_uy)


def check_thresholds(report, design):
    counts = {"R": 0, "L": 0, "SL": 0}
    for master, *_ in design["components"].values():
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if match and not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            counts[match.group(1)] += 1
    total = sum(counts.values())
    share = 100.0 * counts["SL"] / total if total else 0.0
    report.item("slvt share", total > 0 and share <= SLVT_SHARE_MAX,
                f"{share:.1f}% of {total} cells (RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}; "
                f"limit {SLVT_SHARE_MAX:.0f}%)")


def check_pins(report, design, target):
    dbu = design["dbu"]
    die_lx, die_ly, die_ux, die_uy = (value / dbu for value in design["die"])
    misplaced = []
    unmatched = []
    for pin, entry in design["pins"].items():
        if pin in ("VDD", "VSS"):
            continue
        wanted = [side for side, patterns in target["sides"].items()
                  if any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns)]
        if not wanted:
            unmatched.append(pin)
            continue
        if entry["at"] is None:
            misplaced.append(f"{pin} unplaced")
            continue
        x, y = (value / dbu for value in entry["at"])
        found = {"west": abs(x - die_lx) < 0.5, "east": abs(x - die_ux) < 0.5,
                 "south": abs(y - die_ly) < 0.5, "north": abs(y - die_uy) < 0.5}
        if not found[wanted[0]]:
            misplaced.append(f"{pin} not on the {wanted[0]} edge")
    report.item("pin sides", not misplaced and not unmatched,
                f"{len(design['pins'])} pins; " + ("; ".join((misplaced + [f'{p} has no side' for p in unmatched])[:6])
                                                   if misplaced or unmatched else "each on its interface edge"))
    for pin in target["centred"]:
        x = design["pins"][pin]["at"][0] / dbu
        centre = (die_lx + die_ux) / 2
        report.item("clock centred", abs(x - centre) <= 0.02 * (die_ux - die_lx),
                    f"{pin} at x = {x:.2f} um, centre {centre:.2f} um")


def check_layers(report, design, settings, limits):
    top = limits.get("routing", {}).get("top_layer")
    supply = limits.get("routing", {}).get("top_supply_layer")
    configured = settings.get("MAX_ROUTING_LAYER")
    report.item("routing layer", configured == top, f"MAX_ROUTING_LAYER {configured}, limit {top}")
    high_pins = [pin for pin, entry in design["pins"].items()
                 if pin not in ("VDD", "VSS") and any(layer_number(layer) > layer_number(top) for layer in entry["layers"])]
    report.item("pin layers", not high_pins, f"{len(high_pins)} signal pins above {top}")
    supply_layers = sorted(design["special_layers"], key=layer_number)
    supply_pins = design["pins"].get("VDD", {}).get("layers", set()) | design["pins"].get("VSS", {}).get("layers", set())
    report.item("supply layers", supply_layers and supply_layers[-1] == supply and supply in supply_pins,
                f"grid on {', '.join(supply_layers)}; supply pins on {', '.join(sorted(supply_pins)) or 'none'} "
                f"(limit {supply})")


def check_slice_macros(report, design, sizes, settings, core):
    dbu = design["dbu"]
    macros = sorted(((name, entry) for name, entry in design["components"].items() if entry[0] in MACRO_MASTERS),
                    key=lambda item: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", item[0])])
    problems = []
    if len(macros) % 2:
        problems.append(f"{len(macros)} macros do not pair")
    for index in range(0, len(macros) - 1, 2):
        (west_name, west), (east_name, east) = macros[index], macros[index + 1]
        width, height = sizes[west[0]]
        if ORIENTATIONS.get(west[3]) != "MY" or ORIENTATIONS.get(east[3]) != "R0":
            problems.append(f"{west_name} {ORIENTATIONS.get(west[3])}, {east_name} {ORIENTATIONS.get(east[3])}")
        channel = (east[1] - west[1]) / dbu - width
        if channel <= 0:
            problems.append(f"{west_name} and {east_name} share no channel")
        for name, entry in ((west_name, west), (east_name, east)):
            top = (entry[2] / dbu) + height
            if core[3] - top > 0.27 + 1e-6:
                problems.append(f"{name} top {top:.2f} um is off the north edge {core[3]:.2f} um")
    report.item("macro places", not problems,
                f"{len(macros)} macros in {len(macros) // 2} face-to-face pairs on the north edge"
                if not problems else "; ".join(problems[:4]))

    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    intruders = []
    for name, (master, x, y, _) in macros:
        width, height = sizes[master]
        box = (x / dbu - halo_x, y / dbu - halo_y, x / dbu + width + halo_x, y / dbu + height + halo_y)
        for other, (other_master, ox, oy, _) in design["components"].items():
            if other_master in MACRO_MASTERS or other_master not in sizes:
                continue
            ow, oh = sizes[other_master]
            left, bottom = ox / dbu, oy / dbu
            if left < box[2] - 1e-6 and left + ow > box[0] + 1e-6 and bottom < box[3] - 1e-6 and bottom + oh > box[1] + 1e-6:
                intruders.append(f"{other} in the keep-out of {name}")
    report.item("keep-outs", halo_x > 0 and halo_y > 0 and not intruders,
                f"halo {halo_x} x {halo_y} um; " + ("; ".join(intruders[:4]) if intruders else "no cell inside"))


def check_engine_macros(report, design, sizes, target):
    dbu = design["dbu"]
    blocks = sorted(((name, entry) for name, entry in design["components"].items() if entry[0] == "agg_slice"),
                    key=lambda item: item[1][2])
    problems = [f"{name} {ORIENTATIONS.get(entry[3])}" for name, entry in blocks if ORIENTATIONS.get(entry[3]) != "R0"]
    xs = {entry[1] for _, entry in blocks}
    if len(xs) > 1:
        problems.append("slices are not in one column")
    channels = []
    for (_, lower), (_, upper) in zip(blocks, blocks[1:]):
        channels.append((upper[2] - lower[2]) / dbu - sizes["agg_slice"][1])
    if channels and max(channels) > target["channel_max_um"]:
        problems.append(f"channel of {max(channels):.2f} um")
    report.item("slice places", bool(blocks) and not problems,
                f"{len(blocks)} slices, channels {min(channels, default=0):.2f} to {max(channels, default=0):.2f} um"
                if not problems else "; ".join(problems[:4]))


def check_chains(report, design, target):
    components = design["components"]
    loads = {}
    for net, ends in design["nets"].items():
        for inst, pin in ends:
            loads.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, ends in design["nets"].items():
        for end in ends:
            net_of[end] = net

    def is_scan(inst):
        return components.get(inst, ("",))[0].startswith("SDFH")

    def inverts(inst):
        master = components.get(inst, ("",))[0]
        if master.startswith(("BUF", "HB")):
            return 0
        if master.startswith("INV"):
            return 1
        return None

    # Follow a net through buffers and inverters to the one SI pin, or the scan
    # output port, that takes the value itself and not its complement
    def next_stop(net, parity=0, depth=0):
        ends = loads.get(net, [])
        if parity == 0:
            scan_inputs = [inst for inst, pin in ends if pin == "SI" and is_scan(inst)]
            if len(scan_inputs) == 1:
                return ("flop", scan_inputs[0])
            if len(scan_inputs) > 1:
                return ("fork", ", ".join(scan_inputs[:3]))
            ports = [pin for inst, pin in ends if inst == "PIN" and pin.startswith("scan_out")]
            if ports:
                return ("port", ports[0])
            blocks = [(inst, pin) for inst, pin in ends
                      if components.get(inst, ("",))[0] in BLOCK_MASTERS and pin.startswith("scan_in")]
            if len(blocks) == 1:
                return ("block", blocks[0])
        for inst, pin in ends:
            step = inverts(inst)
            if step is not None and pin == "A" and depth < 64:
                output = net_of.get((inst, "Y"))
                if output:
                    found = next_stop(output, parity ^ step, depth + 1)
                    if found[0] != "none":
                        return found
        return ("none", net)

    ports = sorted((pin for pin in design["pins"] if pin.startswith("scan_in")),
                   key=lambda name: int(re.search(r"\d+", name).group()))
    block_chains = target.get("block_chains", {})
    seen = set()
    lengths = []
    problems = []
    for port in ports:
        index = re.search(r"\d+", port).group()
        stop = next_stop(design["pins"][port]["net"])
        count = 0
        while stop[0] in ("flop", "block"):
            if stop[0] == "block":
                # A hardened block's own chain runs from its scan_in[j] to its scan_out[j]
                inst, pin = stop[1]
                if stop[1] in seen:
                    problems.append(f"{inst}/{pin} is in two chains")
                    break
                seen.add(stop[1])
                inner = block_chains.get(components[inst][0], ())
                position = int(re.search(r"\d+", pin).group())
                if position >= len(inner):
                    problems.append(f"no length known for {inst}/{pin}")
                else:
                    count += inner[position]
                output = net_of.get((inst, pin.replace("scan_in", "scan_out")))
                stop = next_stop(output) if output else ("none", f"{inst}/{pin}")
                continue
            if stop[1] in seen:
                problems.append(f"{stop[1]} is in two chains")
                break
            seen.add(stop[1])
            count += 1
            output = net_of.get((stop[1], "QN"))
            stop = next_stop(output) if output else ("none", stop[1])
        if stop[0] != "port" or stop[1] != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {stop[0]} {stop[1]} after {count} flops")
        lengths.append(count)
    # Spare flops stay off the chains, which the spare check holds them to
    flops = {name for name, entry in components.items() if entry[0].startswith("SDFH")}
    plain = [name for name, entry in components.items()
             if entry[0].startswith(("DFFHQN", "DFFHQx4")) and not name.startswith("spare_g")]
    unscannable = [name for name, entry in components.items() if entry[0].startswith("DFFASRHQN")]
    outside = flops - seen
    if outside:
        problems.append(f"{len(outside)} scan flops in no chain")
    if plain:
        problems.append(f"{len(plain)} flops without scan")
    if len(ports) != target["chains"]:
        problems.append(f"{len(ports)} chains, {target['chains']} wanted")
    summary = (f"{len(ports)} chains of {', '.join(map(str, lengths))} flops"
               + (", block flops included" if block_chains else "") + f"; {len(flops)} scan flops"
               + (f", {len(unscannable)} flops with asynchronous reset left out" if unscannable else ""))
    report.item("scan chains", not problems, summary + "".join(f"; {problem}" for problem in problems[:4]))

    balanced = lengths[:target["balanced"]]
    span = f"chains 0 to {target['balanced'] - 1}"
    if len(balanced) < target["balanced"] or not min(balanced):
        report.item("chain balance", False,
                    f"{span} wanted, {len(balanced)} found, shortest {min(balanced, default=0)}")
    elif "spread_max" in target:
        spread = max(balanced) - min(balanced)
        report.item("chain balance", spread <= target["spread_max"],
                    f"{span} of {min(balanced)} to {max(balanced)} flops (limit {target['spread_max']} apart)")
    else:
        mean = sum(balanced) / len(balanced)
        deviation = 100.0 * max(abs(length - mean) for length in balanced) / mean
        report.item("chain balance", deviation <= target["deviation_max"],
                    f"{span} of {min(balanced)} to {max(balanced)} flops, up to {deviation:.1f}% from their mean "
                    f"of {mean:.1f} (limit {target['deviation_max']:.0f}%)")
    return lengths


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
MACRO_MASTERS = {"fakeregfile_128x64", "agg_slice"}
SLVT_SHARE_MAX = 32.0
BLOCK_MASTERS = {"agg_slice"}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", action="append", required=True, help="layout settings; later files override")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--block-def", action="append", default=[], metavar="MASTER=DEF",
                        help="routed DEF of a hardened block, whose own chains count into the engine's")
    arguments = parser.parse_args()

    try:
        target = TARGETS[arguments.design]
        settings = {}
        for path in arguments.config:
            settings.update(read_make_settings(path))
        limits = tomllib.loads(Path(arguments.limits).read_text())
        sizes = read_lef_sizes(arguments.lef)
        design = read_def(arguments.def_file)
        block_chains = {}
        for entry in arguments.block_def:
            master, path = entry.split("=", 1)
            quiet = QuietReport()
            block_chains[master] = check_chains(quiet, read_def(path), TARGETS[master])
            if quiet.failures:
                raise ValueError(f"the chains of {master} in {path} do not trace")
        target = dict(target, block_chains=block_chains)
    except (OSError, ValueError, AttributeError, KeyError) as error:
        print(f"FAIL  input            {error}")
        return 1

    report = Report()
    core = check_utilization(report, design, sizes, settings, target)
    check_thresholds(report, design)
    check_pins(report, design, target)
    check_layers(report, design, settings, limits)
    if arguments.design.startswith("agg_slice"):
        check_slice_macros(report, design, sizes, settings, core)
    else:
        check_engine_macros(report, design, sizes, target)
    check_chains(report, design, target)
    print(f"{'FAILED' if report.failures else 'PASSED'}: {report.failures} of the checks failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
