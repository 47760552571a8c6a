#!/usr/bin/env python3
# ============================================================================
# eco_assign.py : patch gates onto placed spare cells
# ============================================================================
import argparse
import json
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"eco_assign: FAIL, {message}")
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, help="patch record of eco_patch.py")
    parser.add_argument("--mapped", required=True, help="patch netlist mapped onto the spare types")
    parser.add_argument("--def", dest="def_file", required=True, help="routed base DEF")
    parser.add_argument("--config", required=True, help="flow settings with SPARE_MAX_DISTANCE")
    parser.add_argument("--near", default=r"^u_registers\.", help="cells whose groups are sized for a second change")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--used", required=True, help="list of the spares that the patch uses")
    parser.add_argument("--taken", action="append", default=[], help="list of spares that an earlier patch uses")
    return parser.parse_args()


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_reach(path):
    with open(path) as handle:
        found = re.search(r"^export\s+SPARE_MAX_DISTANCE\s*=\s*([\d.]+)", handle.read(), re.M)
    if not found:
        fail(f"{path} sets no SPARE_MAX_DISTANCE")
    return float(found.group(1))


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Placed instances with their masters, and the pins of every net."""
    places = {}
    masters = {}
    nets = defaultdict(list)
    section = None
    current = None
    units = 1000.0
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if section == "components":
                found = component.match(line)
                if found:
                    name = unescape(found.group(1))
                    masters[name] = found.group(2)
                    places[name] = (int(found.group(3)) / units, int(found.group(4)) / units)
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    current = unescape(stripped.split()[1])
                    collecting = True
                    stripped = stripped[2 + len(stripped.split()[1]):]
                if current is None:
                    continue
                if stripped.startswith("+") or stripped.startswith("NEW"):
                    collecting = False
                if collecting:
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", stripped):
                        if instance == "PIN" or re.fullmatch(r"[-\d*]+", instance):
                            continue
                        nets[current].append((unescape(instance), pin))
                if stripped.endswith(";"):
                    current = None
    return places, masters, nets


def read_mapped(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    inputs = re.findall(r"^\s*input\s+(\w+);", text, re.M)
    outputs = re.findall(r"^\s*output\s+(\w+);", text, re.M)
    assigns = dict(re.findall(r"^\s*assign\s+(\w+)\s*=\s*(\w+);", text, re.M))
    gates = []
    for cell, name, body in re.findall(r"^\s*(\w+_ASAP7_\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        pins = dict(re.findall(r"\.(\w+)\((\w+)\)", body))
        gates.append({"name": name, "cell": cell, "pins": pins})
    return inputs, outputs, assigns, gates


# Where a type runs out within reach, a gate may take a spare of another type
# with inputs doubled, or left on the spare's own tie-low net (None): each
# entry maps the spare's pins to the gate's.
STANDINS = {
    "NAND2x1_ASAP7_75t_R": [("OAI21x1_ASAP7_75t_R", {"A1": "A", "A2": "A", "B": "B", "Y": "Y"}),
                            ("AOI21x1_ASAP7_75t_R", {"A1": "A", "A2": "B", "B": None, "Y": "Y"})],
    "NOR2x1_ASAP7_75t_R": [("AOI21x1_ASAP7_75t_R", {"A1": "A", "A2": "A", "B": "B", "Y": "Y"})],
    "INVx1_ASAP7_75t_R": [("NAND2x1_ASAP7_75t_R", {"A": "A", "B": "A", "Y": "Y"}),
                          ("NOR2x1_ASAP7_75t_R", {"A": "A", "B": "A", "Y": "Y"}),
                          ("AOI21x1_ASAP7_75t_R", {"A1": "A", "A2": "A", "B": None, "Y": "Y"})],
    "BUFx2_ASAP7_75t_R": [("AO22x1_ASAP7_75t_R", {"A1": "A", "A2": "A", "B1": None, "B2": None, "Y": "Y"})],
}


def own_pins(gate):
    return {pin: pin for pin in gate["pins"]}


# ----------------------------------------------------------------------------
# Assignment
# ----------------------------------------------------------------------------
def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centroid(points):
    if not points:
        return None
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def main():
    arguments = parse_arguments()
    reach = read_reach(arguments.config)
    with open(arguments.patch) as handle:
        patch = json.load(handle)
    places, masters, nets = read_def(arguments.def_file)
    inputs, outputs, assigns, gates = read_mapped(arguments.mapped)
    names = patch["port_names"]
    for port in inputs + outputs:
        if port not in names:
            fail(f"port {port} of the mapped patch is not in the patch record")

    # Base nets and where their pins stand
    roots = {root["net"]: root for root in patch["roots"]}
    old_nets = {root["old"]: root for root in patch["roots"]}
    drivers = {}
    for root in patch["roots"]:
        drivers[root["old"]] = tuple(next(item for item in patch["substitutions"]
                                          if item["net"] == root["net"])["driver"])

    def pin_points(net):
        if net in old_nets:
            instance, pin = drivers[net]
            return [places[instance]]
        base_net = net
        points = []
        for instance, pin in nets.get(base_net, []):
            if net in roots and (instance, pin) == drivers[roots[net]["old"]]:
                continue
            if instance in places:
                points.append(places[instance])
        return points

    for port in inputs + outputs:
        if not pin_points(names[port]):
            fail(f"base net {names[port]} of the patch has no placed pin in the DEF")

    # Loads of the revision bits that change, each moved to its other tie net
    moves = patch.get("tie_moves", [])
    for move in moves:
        for net in (move["from_net"], move["to_net"]):
            if net not in nets:
                fail(f"tie net {net} of revision bit {move['bit']} is not in the DEF")
        for instance, pin in move["loads"]:
            if (instance, pin) not in nets[move["from_net"]]:
                fail(f"{instance}/{pin} of revision bit {move['bit']} is not on the tie net {move['from_net']}")
        if not any(instance in places for instance, pin in nets[move["to_net"]]):
            fail(f"tie net {move['to_net']} of revision bit {move['bit']} has no placed tie")
    if not gates and not moves:
        fail("the patch has no gate and moves no revision bit")

    # Spares by type, free ones only
    taken_before = set()
    for path in arguments.taken:
        for line in open(path).read().splitlines():
            if line.strip() and not line.startswith("#") and line.strip() != "none":
                if line.split()[0] not in masters:
                    fail(f"spare {line.split()[0]} of {path} is not in the DEF")
                taken_before.add(line.split()[0])
    spares = defaultdict(list)
    for instance, master in masters.items():
        found = re.match(r"spare_g(\d+)_", instance)
        if found and not instance.endswith("_tie") and "tie" not in master.lower() and instance not in taken_before:
            spares[master].append((instance, places[instance], int(found.group(1))))
    if not spares:
        fail("the DEF holds no spare cells")
    groups_before = defaultdict(int)
    for master, items in spares.items():
        for instance, place, group in items:
            groups_before[group] += 1

    # Place each gate at the middle of the pins that it joins, take the
    # nearest free spare of its type, then settle twice with the spares known
    position = {}
    net_gates = defaultdict(list)
    for gate in gates:
        for pin, net in gate["pins"].items():
            net_gates[net].append((gate["name"], pin))

    placed = {}

    def joined_nets(gate, places_of):
        """The pins that each net of the gate already has, or will have."""
        joined = []
        for pin, net in gate["pins"].items():
            points = list(pin_points(names[net])) if net in names else []
            for other, other_pin in net_gates[net]:
                if other != gate["name"] and other in places_of:
                    points.append(places_of[other][1])
            if points:
                joined.append(points)
        return joined

    def joined_points(gate):
        return [point for points in joined_nets(gate, position) for point in points]

    def new_wire(place, gate):
        """The longest branch that the gate adds: from its pin to the nearest
        pin of each net that it joins, among the gates placed so far."""
        return max([min(distance(place, point) for point in points) for points in joined_nets(gate, placed)] or [0.0])

    # The whole layout first: a type with no stand-in must have a spare for
    # each of its gates
    needed = defaultdict(int)
    for gate in gates:
        needed[gate["cell"]] += 1
    for cell, count in sorted(needed.items()):
        if cell not in STANDINS and count > len(spares.get(cell, [])):
            fail(f"{cell} runs out: the patch needs {count}, the layout holds {len(spares.get(cell, []))}")

    # A gate whose nets join only gates not yet placed starts at the middle
    # of the patch's base pins
    middle = centroid([point for port in inputs + outputs for point in pin_points(names[port])])

    def options(gate, taken, strict):
        """Free spares of the gate's type, then of its stand-ins, nearest
        first, within reach where strict."""
        target = centroid(joined_points(gate)) or middle
        found = []
        for kind, (cell, pins) in enumerate([(gate["cell"], own_pins(gate))] + STANDINS.get(gate["cell"], [])):
            free = [item + (cell, pins) for item in spares.get(cell, []) if item[0] not in taken]
            free.sort(key=lambda item: (new_wire(item[1], gate), distance(item[1], target), item[0]))
            if strict:
                free = [item for item in free if new_wire(item[1], gate) <= reach]
            found += [(kind,) + item for item in free]
        return found

    # A first round places every gate on its nearest spare of its own type,
    # so that the gates it joins have places to aim at. The assignment then
    # takes, each time, the gate with the fewest spares left within reach,
    # tries them nearest first, and goes back where a later gate finds none.
    taken = set()
    for gate in sorted(gates, key=lambda gate: gate["name"]):
        found = options(gate, taken, False)
        if found:
            choice = min(found, key=lambda item: (item[0], new_wire(item[2], gate), item[1]))[1:]
            taken.add(choice[0])
            position[gate["name"]] = (choice[0], choice[1])

    assignment = {}
    taken = set()
    steps = [0]
    stuck = {}

    def solve(waiting):
        if not waiting:
            return True
        steps[0] += 1
        if steps[0] > 200000:
            return False
        counted = sorted(((len(options(gate, taken, True)), gate["name"], gate) for gate in waiting),
                         key=lambda item: item[:2])
        count, name, gate = counted[0]
        found = sorted(options(gate, taken, True), key=lambda item: (item[0], new_wire(item[2], gate), item[1]))
        if not found:
            stuck[name] = gate
        for item in found:
            choice = item[1:]
            taken.add(choice[0])
            assignment[name] = choice
            placed[name] = (choice[0], choice[1])
            if solve([other for other in waiting if other["name"] != name]):
                return True
            taken.discard(choice[0])
            del assignment[name]
            del placed[name]
        return False

    if not solve(sorted(gates, key=lambda gate: gate["name"])):
        gate = next(iter(stuck.values()), gates[0])
        target = centroid(joined_points(gate)) or middle
        fail(f"{gate['cell']} runs out within {reach:g} um of gate {gate['name']} at "
             f"({target[0]:.1f}, {target[1]:.1f}) um: {len(spares.get(gate['cell'], []))} in the layout, "
             f"{steps[0]} assignments tried")
    position.update(placed)

    write_tcl(arguments, patch, gates, assigns, assignment, names, nets, drivers, old_nets, roots, inputs, moves)
    with open(arguments.used, "w") as handle:
        handle.write("# Spares used by the patch, written by scripts/eco_assign.py\n")
        handle.write("# Spare, its master, and the inputs that stay on the group's tie net\n")
        for gate in gates:
            instance, place, group, cell, pins = assignment[gate["name"]]
            tied = " ".join(sorted(pin for pin, gate_pin in pins.items() if gate_pin is None))
            handle.write(f"{instance} {masters[instance]}{' ' + tied if tied else ''}\n")
        if not gates:
            handle.write("none\n")
    write_report(arguments, patch, gates, assignment, names, pin_points, position, reach, spares, groups_before,
                 places, masters, moves, nets)


# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
def write_tcl(arguments, patch, gates, assigns, assignment, names, nets, drivers, old_nets, roots, inputs, moves):
    lines = ["# Metal-only patch written by scripts/eco_assign.py from the patch record and the mapped gates", ""]
    internal = {}
    for gate in gates:
        for pin, net in gate["pins"].items():
            if net not in names and net not in internal:
                internal[net] = f"eco_patch_net_{len(internal)}"
    lines.append("# Nets of the patch")
    for net in internal.values():
        lines.append(f"eco_net_create {net}")
    used_old = {names[port] for port in inputs if names[port] in old_nets}
    lines.append("")
    lines.append("# Old drivers of the rewired nets")
    for root in patch["roots"]:
        instance, pin = drivers[root["old"]]
        if root["old"] in used_old:
            lines.append(f"eco_net_create {tcl_name(root['old'])}")
            lines.append(f"eco_connect {tcl_name(instance)} {pin} {tcl_name(root['old'])}")
        else:
            lines.append(f"eco_disconnect {tcl_name(instance)} {pin}")
    lines.append("")
    lines.append("# Spare pins")
    for gate in gates:
        instance, place, group, cell, pins = assignment[gate["name"]]
        for spare_pin, gate_pin in sorted(pins.items()):
            if gate_pin is None:
                continue
            net = gate["pins"][gate_pin]
            target = names.get(net) or internal[net]
            lines.append(f"eco_connect {tcl_name(instance)} {spare_pin} {tcl_name(target)}")
    for output, source in assigns.items():
        root_net = names[output]
        if source in names:
            for instance, pin in nets.get(root_net, []):
                if (instance, pin) == drivers[roots[root_net]["old"]]:
                    continue
                lines.append(f"eco_connect {tcl_name(instance)} {pin} {tcl_name(names[source])}")
        else:
            fail(f"output {output} is assigned from an internal net, which needs a buffer")
    if moves:
        lines.append("")
        lines.append("# Revision bits moved to their other tie")
    for move in moves:
        for instance, pin in move["loads"]:
            lines.append(f"eco_connect {tcl_name(instance)} {pin} {tcl_name(move['to_net'])}")
    with open(arguments.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def tcl_name(name):
    return "{" + name + "}"


def write_report(arguments, patch, gates, assignment, names, pin_points, position, reach, spares, groups_before,
                 places, masters, moves, nets):
    lines = ["Spare assignment of the patch, written by scripts/eco_assign.py", ""]
    lines.append(f"{len(patch['roots'])} base nets take a new function, {len(gates)} spare cells are used, "
                 f"{len(moves)} revision bits move to their other tie")
    lines.append("")
    lines.append(f"{'gate':<10} {'cell':<28} {'spare':<24} {'x um':>7} {'y um':>7} {'farthest pin um':>16}")
    worst = 0.0
    for gate in gates:
        instance, place, group, cell, pins = assignment[gate["name"]]
        farthest = 0.0
        for pin, net in gate["pins"].items():
            points = pin_points(names[net]) if net in names else []
            points += [position[other][1] for other in position if other != gate["name"] and
                       any(value == net for value in next(g for g in gates if g["name"] == other)["pins"].values())]
            if points:
                farthest = max(farthest, min(distance(place, point) for point in points))
        worst = max(worst, farthest)
        cell_text = gate["cell"] if cell == gate["cell"] else f"{gate['cell']} on {cell.split('_ASAP7')[0]}"
        lines.append(f"{gate['name']:<10} {cell_text:<28} {instance:<24} {place[0]:7.1f} {place[1]:7.1f} "
                     f"{farthest:16.1f}")
    if moves:
        lines.append("")
        lines.append(f"{'bit':<4} {'load':<28} {'from':<5} {'to':<5} {'tie net':<16} {'to tie um':>10}")
    for move in moves:
        ties = [places[instance] for instance, pin in nets[move["to_net"]] if instance in places]
        for instance, pin in move["loads"]:
            wire = min(distance(places[instance], tie) for tie in ties)
            worst = max(worst, wire)
            lines.append(f"{move['bit']:<4} {instance + '/' + pin:<28} {move['from']:<5} {move['to']:<5} "
                         f"{move['to_net']:<16} {wire:10.1f}")
    lines.append("")
    lines.append(f"Longest new wire, spare or load pin to the nearest pin of its net: {worst:.1f} um "
                 f"(reach {reach:g} um)")
    used_by_type = defaultdict(int)
    used_by_group = defaultdict(int)
    for gate in gates:
        instance, place, group, cell, pins = assignment[gate["name"]]
        used_by_type[masters[instance]] += 1
        used_by_group[group] += 1
    lines.append("")
    lines.append("Cells used by type")
    for master in sorted(spares):
        lines.append(f"  {master:<24} {used_by_type[master]:3d} used of {len(spares[master]):3d}")
    lines.append("")
    lines.append("Groups touched, with their spares left")
    for group in sorted(used_by_group):
        lines.append(f"  g{group:02d}  {used_by_group[group]:2d} used, {groups_before[group] - used_by_group[group]:2d} left")
    near = [instance for instance in places if re.search(arguments.near, instance)]
    lines.append("")
    lines.append(f"Groups within {reach:g} um of a cell matching {arguments.near} ({len(near)} cells), "
                 "and their spares left for a second change")
    group_place = defaultdict(list)
    for master, items in spares.items():
        for instance, place, group in items:
            group_place[group].append(place)
    for group in sorted(group_place):
        centre = centroid(group_place[group])
        if near and min(distance(centre, places[instance]) for instance in near) <= reach:
            left = groups_before[group] - used_by_group[group]
            lines.append(f"  g{group:02d}  at ({centre[0]:.1f}, {centre[1]:.1f}) um, {left} of "
                         f"{groups_before[group]} left")
    lines.append("")
    verdict = "PASS" if worst <= reach else "FAIL"
    lines.append(f"eco_assign: {verdict}, {len(gates)} gates on spares, {len(moves)} revision bits moved between "
                 f"tie nets, longest new wire {worst:.1f} um")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if verdict != "PASS":
        sys.exit(1)


if __name__ == "__main__":
    main()
