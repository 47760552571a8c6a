#!/usr/bin/env python3
# ============================================================================
# eco_register_patch.py : release 1.2's register map patch on another netlist
# ============================================================================
# Writes a patch record and mapped patch in the form of scripts/eco_patch.py
# and tools/eco_map.tcl: the 16 gates of release 1.2's register map change
# (run R19), whose nets are nets of release 1.1's routed engine. Each of
# those nets is replaced by the net of the other netlist that carries the
# same function on random patterns, or its complement, or else the net that
# agrees with it on the most patterns. Where several nets qualify, the one
# whose pins stand nearest the register map is taken, as the patch stands
# there. The table printed gives each choice.
import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import eco_assign  # noqa: E402
import netlist_model as nm  # noqa: E402

# ----------------------------------------------------------------------------
# Release 1.2's patch
# ----------------------------------------------------------------------------
# Gates as the patch was mapped, with the nets of release 1.1 that they join
GATES = [
    ("NAND2x1_ASAP7_75t_R", "_13_", {"Y": "_01_", "A": "net3918", "B": "_02362_"}),
    ("NAND2x1_ASAP7_75t_R", "_14_", {"Y": "_02_", "A": "_07814_", "B": "_02365_"}),
    ("NOR2x1_ASAP7_75t_R", "_15_", {"Y": "_03_", "A": "_01_", "B": "_02_"}),
    ("NAND2x1_ASAP7_75t_R", "_16_", {"Y": "_04_", "A": "net1894", "B": "_03_"}),
    ("NOR2x1_ASAP7_75t_R", "_17_", {"Y": "_05_", "A": "net1895", "B": "_04_"}),
    ("INVx1_ASAP7_75t_R", "_18_", {"Y": "_06_", "A": "old:net3534"}),
    ("AOI21x1_ASAP7_75t_R", "_19_", {"Y": "root:net3534", "A1": "net7556", "A2": "_05_", "B": "_06_"}),
    ("NAND2x1_ASAP7_75t_R", "_20_", {"Y": "_07_", "A": "net1895", "B": "old:_08723_"}),
    ("INVx1_ASAP7_75t_R", "_21_", {"Y": "root:_08723_", "A": "_07_"}),
    ("NOR2x1_ASAP7_75t_R", "_22_", {"Y": "_08_", "A": "_07638_", "B": "_07721_"}),
    ("NAND2x1_ASAP7_75t_R", "_23_", {"Y": "_09_", "A": "_02365_", "B": "net7556"}),
    ("NOR2x1_ASAP7_75t_R", "_24_", {"Y": "_10_", "A": "_09_", "B": "_07638_"}),
    ("AOI21x1_ASAP7_75t_R", "_25_", {"Y": "_11_", "A1": "_07593_", "A2": "_10_", "B": "old:_07879_"}),
    ("INVx1_ASAP7_75t_R", "_26_", {"Y": "root:_07879_", "A": "_11_"}),
    ("NAND2x1_ASAP7_75t_R", "_27_", {"Y": "_12_", "A": "_08_", "B": "_04380_"}),
    ("OAI21x1_ASAP7_75t_R", "_28_", {"Y": "root:_08418_", "A1": "_02_", "A2": "_12_", "B": "_08417_"}),
]

# Rewired nets of release 1.1, in the order of the search, and the nets
# inside the patch
ROOTS = ["net3534", "_08723_", "_08418_", "_07879_"]
INTERNAL = {f"_{index:02d}_" for index in range(1, 13)}


def fail(message):
    print(f"eco_register_patch: FAIL, {message}")
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="release 1.1's routed engine netlist")
    parser.add_argument("--new", required=True, help="netlist that the patch is laid on")
    parser.add_argument("--def", dest="def_file", required=True, help="layout of that netlist")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--block-lib", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in both netlists")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--json", required=True)
    parser.add_argument("--verilog", required=True)
    return parser.parse_args()


# ----------------------------------------------------------------------------
# Nets by function
# ----------------------------------------------------------------------------
def counterparts(base, new, values_base, values_new, nets, ones, gap):
    """The net of the new netlist for each base net, with how it was found."""
    by_value = {}
    for net, value in values_new.items():
        if net in new.driven and net not in nm.CONSTANTS:
            by_value.setdefault(value, []).append(net)
    found = {}
    for net in nets:
        if net not in values_base or net not in base.driven:
            fail(f"net {net} of the patch is not driven in the base netlist")
        value = values_base[net]
        if value in by_value:
            found[net] = (min(by_value[value], key=lambda item: (gap(item), item)), "same", 1.0)
        elif ones ^ value in by_value:
            found[net] = (min(by_value[ones ^ value], key=lambda item: (gap(item), item)), "complement", 1.0)
        else:
            best = None
            for other_value, others in by_value.items():
                agree = max((other_value ^ value ^ ones).bit_count(), (other_value ^ value).bit_count())
                for other in others:
                    key = (-agree, gap(other), other)
                    if best is None or key < best[0]:
                        best = (key, other, agree)
            found[net] = (best[1], "nearest", best[2] / ones.bit_length())
    return found


def main():
    arguments = parse_arguments()
    cells = {}
    for path in arguments.lib:
        nm.read_liberty(path, cells)
    for path in arguments.block_lib:
        nm.read_block_liberty(path, cells)
    hold = {port: int(value) for port, value in (item.split("=") for item in arguments.hold)}
    try:
        base = nm.Model(nm.Netlist(arguments.base, cells), hold)
        new = nm.Model(nm.Netlist(arguments.new, cells), hold)
    except ValueError as error:
        fail(str(error))

    # Register map of the layout, where the patch stands
    places, masters, nets = eco_assign.read_def(arguments.def_file)
    registers = [place for instance, place in places.items() if instance.startswith("u_registers.")]
    if not registers:
        fail(f"{arguments.def_file} places no cell of the register map")
    centre = (sum(x for x, y in registers) / len(registers), sum(y for x, y in registers) / len(registers))

    def gap(net):
        points = [places[instance] for instance, pin in nets.get(net, []) if instance in places]
        if not points:
            return float("inf")
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        return abs(x - centre[0]) + abs(y - centre[1])

    names = set(base.free_points()) | set(new.free_points())
    ones = (1 << arguments.patterns) - 1
    free_values = nm.random_free_values(names, arguments.patterns, 1)
    values_base = base.simulate(free_values, ones)
    values_new = new.simulate(free_values, ones)

    outer = sorted({net.split(":", 1)[-1] for _, _, pins in GATES for net in pins.values() if net not in INTERNAL})
    found = counterparts(base, new, values_base, values_new, outer, ones, gap)
    print(f"{'release 1.1 net':<16} {'net here':<20} {'match':<11} {'agreement':>9} {'from the map um':>16}")
    for net in outer:
        other, how, agreement = found[net]
        print(f"{net:<16} {other:<20} {how:<11} {agreement:9.3f} {gap(other):16.1f}")

    targets = [found[root][0] for root in ROOTS]
    if len(set(targets)) != len(targets):
        fail(f"two rewired nets fall on one net here: {targets}")
    drivers = {}
    for root, target in zip(ROOTS, targets):
        source = new.driven.get(target)
        if not source or not new.is_gate(source[0]):
            fail(f"net {target} for rewired net {root} is not driven by a gate")
        drivers[root] = list(source)

    # Patch record and module in the names of this netlist
    port_names = {}
    roots = []
    substitutions = []

    def port(net):
        kind, _, name = net.rpartition(":")
        target = found[name][0]
        if kind == "old":
            target = f"{target}_eco_old{ROOTS.index(name) + 1}"
        port_name = "n_" + ("root_" if kind == "root" else "") + "".join(
            character if character.isalnum() or character == "_" else "_" for character in target)
        port_names[port_name] = target
        return port_name

    lines = ["// Release 1.2's register map patch, written by tests/cases/eco_register_patch.py", ""]
    body = []
    inputs = set()
    outputs = set()
    wires = set()
    for cell, name, pins in GATES:
        connections = []
        for pin, net in pins.items():
            if net in INTERNAL:
                wires.add(net)
                connections.append(f".{pin}({net})")
                continue
            port_name = port(net)
            (outputs if net.startswith("root:") else inputs).add(port_name)
            connections.append(f".{pin}({port_name})")
        body.append(f"  {cell} {name} (\n    " + ",\n    ".join(connections) + "\n  );")
    for index, root in enumerate(ROOTS):
        target = found[root][0]
        roots.append({"net": target, "old": f"{target}_eco_old{index + 1}"})
        substitutions.append({"net": target, "driver": drivers[root]})
    lines.append("module eco_patch(" + ", ".join(sorted(inputs) + sorted(outputs)) + ");")
    lines += [f"  input {name};" for name in sorted(inputs)]
    lines += [f"  output {name};" for name in sorted(outputs)]
    lines += [f"  wire {name};" for name in sorted(wires)]
    lines += body
    lines.append("endmodule")
    Path(arguments.verilog).write_text("\n".join(lines) + "\n")
    record = {"changed": [], "substitutions": substitutions, "roots": roots, "copied_gates": len(GATES),
              "port_names": port_names, "tie_moves": []}
    Path(arguments.json).write_text(json.dumps(record, indent=1) + "\n")
    print(f"eco_register_patch: {len(GATES)} gates on {len(outer)} nets of {arguments.new}")


if __name__ == "__main__":
    main()
