#!/usr/bin/env python3
# ============================================================================
# eco_patch.py : functional patch from two netlists
# ============================================================================
import argparse
import json
import random
import re
import sys

import netlist_model as nm

# Bounding box of each base net's pins, when a DEF is given
BOXES = {}
REACH = [None]

# Nets of the revision ties, which no patch may read
TIE_NETS = set()


def read_boxes(path):
    import eco_assign
    places, masters, nets = eco_assign.read_def(path)
    for net, ends in nets.items():
        points = [places[instance] for instance, pin in ends if instance in places]
        if points:
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            BOXES[net] = (min(xs), min(ys), max(xs), max(ys))


def gap(first, second):
    """Manhattan gap between the pin boxes of two base nets, 0 where unknown."""
    if first not in BOXES or second not in BOXES:
        return 0.0
    a, b = BOXES[first], BOXES[second]
    return max(0.0, b[0] - a[2], a[0] - b[2]) + max(0.0, b[1] - a[3], a[1] - b[3])


def near(candidate, anchor):
    return REACH[0] is None or anchor is None or gap(candidate.split("_eco_old")[0], anchor) <= REACH[0]


def fail(message):
    print(f"eco_patch: FAIL, {message}")
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="routed base netlist")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--block-lib", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in both netlists")
    parser.add_argument("--skip-port", action="append", default=[], help="output ports not compared (regex)")
    parser.add_argument("--skip-pin", action="append", default=[], help="block input pins not compared (regex)")
    parser.add_argument("--patterns", type=int, default=1 << 15)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--verify-patterns", type=int, default=1 << 16)
    parser.add_argument("--refinements", type=int, default=6)
    parser.add_argument("--focus", type=int, default=96, help="differing patterns copied with flips")
    parser.add_argument("--neighbours", type=int, default=32, help="copies of each differing pattern")
    parser.add_argument("--refine-patterns", type=int, default=256)
    parser.add_argument("--depth", type=int, default=12, help="levels searched back from a changed point")
    parser.add_argument("--def", dest="def_file", help="routed base DEF, to keep the patch near its nets")
    parser.add_argument("--reach", type=float, default=25.0, help="largest gap in um from a rewired net to its inputs")
    parser.add_argument("--config", help="layout settings that name the revision ties (REVISION_TIE_NAMES)")
    parser.add_argument("--json", required=True)
    parser.add_argument("--verilog", required=True)
    return parser.parse_args()


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------
def fanin_nets(model, start_nets, depth):
    """Nets driven by gates within depth levels behind start_nets."""
    found = {}
    frontier = list(start_nets)
    for level in range(depth):
        following = []
        for net in frontier:
            source = model.driven.get(net)
            if not source or not model.is_gate(source[0]) or net in found:
                continue
            found[net] = level
            cell, pins = model.netlist.instances[source[0]]
            following.extend(pins[pin] for pin in cell.inputs if pin in pins)
        frontier = following
    return found


def fanout_gates(model, net, memo):
    """Gates in topological order, and compare points, behind one net."""
    if net in memo:
        return memo[net]
    gates = set()
    points = set()
    frontier = [net]
    seen = {net}
    while frontier:
        current = frontier.pop()
        for instance, pin in model.loads.get(current, []):
            cell, pins = model.netlist.instances[instance]
            if model.is_gate(instance):
                if instance not in gates:
                    gates.add(instance)
                    for out_pin in cell.outputs:
                        out_net = pins.get(out_pin)
                        if out_net and out_net not in seen:
                            seen.add(out_net)
                            frontier.append(out_net)
            elif cell.sequential and cell.next_state is not None:
                points.add(f"reg:{instance}")
            else:
                points.add(f"in:{instance}/{pin}")
        if current in model.netlist.outputs:
            points.add(f"port:{current}")
    position = {instance: index for index, instance in enumerate(model.order)}
    ordered = sorted(gates, key=position.get)
    memo[net] = (ordered, points, seen)
    return memo[net]


class Overlay(dict):
    """Values changed by a forced net, over the values of the whole design."""

    def __init__(self, under):
        super().__init__()
        self.under = under

    def get(self, key, default=None):
        if key in self:
            return self[key]
        return self.under.get(key, default)


def point_value(model, point, values, ones):
    kind, name = point.split(":", 1)
    if kind == "port":
        return values.get(name, 0)
    if kind == "in":
        instance, pin = name.split("/", 1)
        cell, pins = model.netlist.instances[instance]
        return values.get(pins.get(pin), 0)
    cell, pins = model.netlist.instances[name]
    local = {pin: values.get(pins.get(pin), 0) for pin in cell.inputs}
    return nm.evaluate(cell.next_state, local, ones)


def forced_points(model, net, forced, values, ones, memo):
    gates, points, seen = fanout_gates(model, net, memo)
    local = Overlay(values)
    local[net] = forced
    for instance in gates:
        model.evaluate_gate(instance, local, ones)
    return {point: point_value(model, point, local, ones) for point in points}, dict(local)


# ----------------------------------------------------------------------------
# Revision ties
# ----------------------------------------------------------------------------
def read_tie_names(path):
    with open(path) as handle:
        found = re.search(r"^export\s+REVISION_TIE_NAMES\s*=\s*(\S+)", handle.read(), re.M)
    if not found:
        fail(f"{path} sets no REVISION_TIE_NAMES")
    return found.group(1)


def find_tie_moves(base, new, pattern):
    """A revision bit whose constant changes is rectified by moving every
    load of the tie net that it reads to the net of its other tie. No gate
    and no spare is needed."""
    try:
        base_pairs = nm.tie_pairs(base.netlist, pattern)
        new_pairs = nm.tie_pairs(new.netlist, pattern)
        base_levels = nm.tie_reads(base, base_pairs)
        new_levels = nm.tie_reads(new, new_pairs)
    except ValueError as error:
        fail(str(error))
    if not base_pairs:
        print(f"eco_patch: no revision tie of the base matches {pattern}, so no bit moves between ties")
        return []
    if sorted(base_pairs) != sorted(new_pairs):
        fail(f"the base has revision ties of bits {sorted(base_pairs)}, the new netlist of {sorted(new_pairs)}")
    for pair in base_pairs.values():
        TIE_NETS.update(net for instance, net in pair.values() if net)
    moves = []
    for bit in sorted(base_pairs):
        if base_levels[bit] == new_levels[bit]:
            continue
        source = base_pairs[bit][base_levels[bit]][1]
        target = base_pairs[bit][new_levels[bit]][1]
        if target is None:
            fail(f"the {new_levels[bit]} tie of revision bit {bit} drives no net in the base")
        moves.append({"bit": bit, "from": base_levels[bit], "to": new_levels[bit], "from_net": source,
                      "to_net": target, "loads": [list(load) for load in sorted(base.loads[source])]})
    return moves


def apply_tie_moves(model, moves, hold):
    if not moves:
        return model
    for move in moves:
        for instance, pin in move["loads"]:
            model.netlist.instances[instance][1][pin] = move["to_net"]
    return nm.Model(model.netlist, hold)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    arguments = parse_arguments()
    cells = {}
    for path in arguments.lib:
        nm.read_liberty(path, cells)
    for path in arguments.block_lib:
        nm.read_block_liberty(path, cells)
    hold = {}
    for item in arguments.hold:
        port, value = item.split("=")
        hold[port] = int(value)

    base_netlist_text = arguments.base
    if arguments.def_file:
        read_boxes(arguments.def_file)
        REACH[0] = arguments.reach
    new = nm.Model(nm.Netlist(arguments.new, cells), hold)
    base = nm.Model(nm.Netlist(base_netlist_text, cells), hold)
    moves = find_tie_moves(base, new, read_tie_names(arguments.config)) if arguments.config else []
    for move in moves:
        print(f"eco_patch: tie bit {move['bit']}: {len(move['loads'])} loads move from the {move['from']} tie net "
              f"{move['from_net']} to the {move['to']} tie net {move['to_net']}")
    base = apply_tie_moves(base, moves, hold)
    base_free = base.free_points()
    new_free = new.free_points()
    missing = sorted(point for point in new_free if point not in base_free)
    if missing:
        fail(f"{len(missing)} free points of the new netlist are not in the base, first {missing[:5]}")
    names = set(base_free) | set(new_free)

    # The search sees random patterns and then, each round, the patterns on
    # which the last patch failed a check on patterns of another seed
    free_values = nm.random_free_values(names, arguments.patterns, arguments.seed)
    count = arguments.patterns
    free_values, count = add_neighbours(arguments, base, new, free_values, count)
    hints = []
    for attempt in range(1, arguments.refinements + 2):
        if attempt > 1:
            base = apply_tie_moves(nm.Model(nm.Netlist(base_netlist_text, cells), hold), moves, hold)
        substitutions, memo, base_values, new_values, ones, changed = search(
            arguments, base, new, free_values, count, list(hints), bool(moves))
        hints = substitutions
        failing = verify(arguments, base, new, substitutions, names)
        if not failing:
            break
        if attempt == arguments.refinements + 1:
            fail(f"the patch still differs from the new netlist after {arguments.refinements} refinements")
        extra = failing[:arguments.refine_patterns]
        print(f"eco_patch: search again with {len(extra)} failing patterns added")
        start = count
        free_values, count = add_patterns(free_values, count, verify_values(arguments, names), extra)
        free_values, count = copy_near(arguments, free_values, count, list(range(start, start + min(len(extra), 16))),
                                       "that the last patch failed")
    patch = extract_patch(base, new, substitutions, base_values, new_values, ones, memo)
    write_outputs(arguments, new, substitutions, patch, changed, moves)


def add_neighbours(arguments, base, new, free_values, count):
    """Patterns near those on which the netlists differ. A change that only a
    rare input shows (one register address, say) is seen on few random
    patterns, too few to tell which inputs decide it. Each such pattern is
    copied with every free point flipped at a rate of 1/16, which gives
    examples on both sides of the change. The rarest differences go first."""
    ones = (1 << count) - 1
    base_points = base.compare_points(base.simulate(free_values, ones), ones, arguments.skip_port, arguments.skip_pin)
    new_points = new.compare_points(new.simulate(free_values, ones), ones, arguments.skip_port, arguments.skip_pin)
    differing = sorted((new_points[point] ^ base_points[point] for point in sorted(new_points)
                        if point in base_points and new_points[point] != base_points[point]),
                       key=lambda value: (value.bit_count(), value))
    seeds = []
    for value in differing:
        for repeat in range(4):
            if not value or len(seeds) == arguments.focus:
                break
            index = (value & -value).bit_length() - 1
            value &= value - 1
            if index not in seeds:
                seeds.append(index)
    return copy_near(arguments, free_values, count, seeds, "on which the netlists differ")


def copy_near(arguments, free_values, count, seeds, what):
    """Copies of the patterns at the seed indices, each free point flipped at
    a rate of 1/16, appended to the patterns."""
    if not seeds:
        return free_values, count
    generator = random.Random(arguments.seed + 104729 + count)
    copies = arguments.neighbours
    width = copies * len(seeds)
    added = {}
    for name in sorted(free_values):
        column = 0
        for offset, index in enumerate(seeds):
            bit = (free_values[name] >> index) & 1
            flips = generator.getrandbits(copies) & generator.getrandbits(copies) & \
                generator.getrandbits(copies) & generator.getrandbits(copies)
            block = ((1 << copies) - 1 if bit else 0) ^ flips
            column |= block << (offset * copies)
        added[name] = free_values[name] | (column << count)
    print(f"eco_patch: {width} patterns added near {len(seeds)} {what}")
    return added, count + width


def verify_values(arguments, names):
    return nm.random_free_values(names, arguments.verify_patterns, arguments.seed + 7919)


def add_patterns(free_values, count, other, indices):
    added = {}
    for name, value in free_values.items():
        source = other[name]
        bits = 0
        for offset, index in enumerate(indices):
            bits |= ((source >> index) & 1) << offset
        added[name] = value | (bits << count)
    return added, count + len(indices)


def search(arguments, base, new, free_values, count, hints, tie_moves=False):
    ones = (1 << count) - 1
    base_values = base.simulate(free_values, ones)
    new_values = new.simulate(free_values, ones)
    base_points = base.compare_points(base_values, ones, arguments.skip_port, arguments.skip_pin)
    new_points = new.compare_points(new_values, ones, arguments.skip_port, arguments.skip_pin)
    unmatched = sorted(point for point in new_points if point not in base_points)
    if unmatched:
        fail(f"{len(unmatched)} compare points of the new netlist are not in the base, first {unmatched[:5]}")
    changed = sorted(point for point in new_points if new_points[point] != base_points[point])
    print(f"eco_patch: {len(base.netlist.instances)} base instances, {len(new.netlist.instances)} new, "
          f"{len(new_points)} compare points, {len(changed)} changed on {count} patterns")
    for point in changed:
        print(f"  changed  {point}")
    if not changed and tie_moves:
        print("eco_patch: the tie moves alone give the new function, no net takes a new one")
        return [], {}, base_values, new_values, ones, changed
    if not changed:
        fail("the two netlists agree on every compare point; nothing to patch")

    # Rectification: one base net at a time takes a new function, chosen so
    # that no compare point that is right goes wrong and the most changed
    # points come right, until every point matches
    substitutions = []
    memo = {}
    targets = dict(base_points)
    for point in changed:
        targets[point] = new_points[point]
    remaining = set(changed)
    new_cone = fanin_nets(new, [net for point in changed for net in new_point_nets(new, point)], 64)
    region = fanin_nets(base, [net for point in changed for net in new_point_nets(base, point)], 64)
    round_number = 0
    while remaining:
        round_number += 1
        start_nets = [net for point in remaining for net in new_point_nets(base, point)]
        candidates = fanin_nets(base, start_nets, arguments.depth)
        # The best net fixes the most points for each gate that it adds, and
        # of those, the one behind which lie the most changed points, where
        # a later fix may be cheap. Such a score is at most twice the points
        # behind a net, so the search stops at the first net that can't beat
        # the best found.
        reach = {}
        for net in candidates:
            if net in TIE_NETS:
                continue
            gates, points, seen = fanout_gates(base, net, memo)
            if points & remaining:
                reach[net] = len(points & remaining)
        best = None
        if hints:
            best = try_hint(hints.pop(0), base, remaining, targets, base_values, new_values, ones, memo)
        for net in sorted(reach, key=lambda item: (-reach[item], candidates[item], item)):
            if best is not None and best[0] is None:
                break
            level = candidates[net]
            if best is not None and best[0] is not None and 2 * reach[net] < -best[0][0]:
                break
            gates, points, seen = fanout_gates(base, net, memo)
            points = points & set(targets)
            zero, _ = forced_points(base, net, 0, base_values, ones, memo)
            one, _ = forced_points(base, net, ones, base_values, ones, memo)
            keep_zero = ones
            keep_one = ones
            gain_zero = 0
            gain_one = 0
            for point in points:
                right = ones ^ (base_points_now(base, point, base_values, ones) ^ targets[point])
                keep_zero &= (ones ^ right) | (ones ^ (zero[point] ^ targets[point]))
                keep_one &= (ones ^ right) | (ones ^ (one[point] ^ targets[point]))
                gain_zero |= (ones ^ right) & (ones ^ (zero[point] ^ targets[point]))
                gain_one |= (ones ^ right) & (ones ^ (one[point] ^ targets[point]))
            on_set = keep_one & (ones ^ keep_zero)
            off_set = keep_zero & (ones ^ keep_one)
            free = keep_zero & keep_one
            on_set |= free & gain_one & (ones ^ gain_zero)
            off_set |= free & gain_zero & (ones ^ gain_one)
            if not (on_set | off_set):
                continue
            old = base_values[net]
            for source in find_sources(base, new, net, seen, points & remaining, on_set, off_set, old, base_values,
                                       new_values,
                                       new_cone, region, ones):
                value = source_value(source, base_values, new_values, old, ones)
                forced, _ = forced_points(base, net, value, base_values, ones, memo)
                fixed = {point for point in points & remaining if forced[point] == targets[point]}
                broken = [point for point in points if point not in remaining and forced[point] != targets[point]]
                if not fixed or broken:
                    continue
                key = (-(len(fixed) + reach[net]) / (source["cost"] + 1), -len(fixed), level)
                if best is None or (best[0] is not None and key < best[0]):
                    best = (key, net, source, fixed, value)
                break
        if best is None:
            fail(f"no single net rewires any of the {len(remaining)} points left in round {round_number}: "
                 f"{sorted(remaining)[:4]}")
        key, net, source, fixed, value = best
        old_name = cut_driver(base, net, round_number)
        base_values[old_name] = base_values[net]
        source["old"] = old_name
        base_values[net] = value
        refresh(base, base_values, ones)
        memo.clear()
        remaining -= fixed
        source.update({"net": net, "driver": list(base.driven[old_name]), "fixes": sorted(fixed)})
        substitutions.append(source)
        print(f"eco_patch: round {round_number}: net {net} ({'/'.join(base.driven[old_name])}) takes "
              f"{describe(source)}, {source['cost']} gates, fixes {len(fixed)} points")

    base_points = base.compare_points(base_values, ones, arguments.skip_port, arguments.skip_pin)
    wrong = sorted(point for point in new_points if new_points[point] != base_points[point])
    if wrong:
        fail(f"{len(wrong)} points still differ after rewiring, first {wrong[:4]}")
    return substitutions, memo, base_values, new_values, ones, changed


def verify(arguments, base, new, substitutions, names):
    """The rewired base against the new netlist on patterns of another seed,
    since the search saw only its own. Gives the failing patterns."""
    count = arguments.verify_patterns
    ones = (1 << count) - 1
    free_values = verify_values(arguments, names)
    new_values = new.simulate(free_values, ones)
    base_values = base.simulate(free_values, ones)
    for attempt in range(len(substitutions) + 1):
        moved = False
        for substitution in substitutions:
            value = source_value(substitution, base_values, new_values, base_values[substitution["old"]], ones)
            if base_values.get(substitution["net"]) != value:
                base_values[substitution["net"]] = value
                moved = True
        if not moved:
            break
        refresh(base, base_values, ones)
    base_points = base.compare_points(base_values, ones, arguments.skip_port, arguments.skip_pin)
    new_points = new.compare_points(new_values, ones, arguments.skip_port, arguments.skip_pin)
    changed = sorted(point for point in new_points if new_points[point] != base_points[point])
    for point in changed[:8]:
        print(f"  differs  {point}")
    if not changed:
        print(f"eco_patch: the rewired base equals the new netlist on {count} patterns of another seed")
        return []
    mismatch = 0
    for point in changed:
        mismatch |= new_points[point] ^ base_points[point]
    failing = [index for index in range(count) if (mismatch >> index) & 1]
    print(f"eco_patch: {len(changed)} points differ on {len(failing)} of {count} patterns of another seed")
    return failing


def try_hint(hint, base, remaining, targets, base_values, new_values, ones, memo):
    """The same rewiring as in the last search, if it still fixes points and
    breaks none on the patterns of this one."""
    net = hint["net"]
    if net not in base.driven:
        return None
    gates, points, seen = fanout_gates(base, net, memo)
    points = points & set(targets)
    value = source_value(hint, base_values, new_values, base_values[net], ones)
    forced, _ = forced_points(base, net, value, base_values, ones, memo)
    fixed = {point for point in points & remaining if forced[point] == targets[point]}
    broken = [point for point in points if point not in remaining and forced[point] != targets[point]]
    if not fixed or broken:
        return None
    source = {key: item for key, item in hint.items() if key not in ("net", "driver", "fixes", "old")}
    return (None, net, source, fixed, value)


def base_points_now(model, point, values, ones):
    return point_value(model, point, values, ones)


def describe(source):
    name = ("~" if source["invert"] else "") + f"{source['kind']}:{source['net_source']}"
    if source["form"] == "direct":
        return name
    return f"old {source['form']} {name}"


def source_value(source, base_values, new_values, old, ones):
    if source["kind"] == "sop":
        value = sop_value(source, base_values, ones)
    else:
        value = (base_values if source["kind"] == "base" else new_values)[source["net_source"]]
    if source["invert"]:
        value ^= ones
    if source["form"] == "or":
        value |= old
    elif source["form"] == "and":
        value &= old
    return value


def cut_driver(model, net, round_number):
    """The old driver of a rewired net drives a net of its own from now on."""
    instance, pin = model.driven.pop(net)
    old_name = f"{net}_eco_old{round_number}"
    cell, pins = model.netlist.instances[instance]
    pins[pin] = old_name
    model.driven[old_name] = (instance, pin)
    model.order = model.topological_order()
    return old_name


def refresh(model, values, ones):
    for instance in model.order:
        model.evaluate_gate(instance, values, ones)


def new_point_nets(model, point):
    kind, name = point.split(":", 1)
    if kind == "reg":
        cell, pins = model.netlist.instances[name]
        return [pins[pin] for pin in cell.inputs if pin in pins]
    if kind == "in":
        instance, pin = name.split("/", 1)
        return [model.netlist.instances[instance][1][pin]]
    return [name]


def find_sources(base, new, net, seen, points, on_set, off_set, old, base_values, new_values, new_cone, region, ones):
    """Sources for the rewired net, cheapest first: a base net outside its
    fan-out (rewiring alone), then one gate joining the old value with such a
    net, then a net of the new netlist, alone or joined to the old value."""
    forms = [("direct", on_set, off_set, 0)]
    if (old & off_set) == 0:
        forms.append(("or", on_set & (ones ^ old), off_set, 1))
    if (on_set & (ones ^ old)) == 0:
        forms.append(("and", on_set, off_set & old, 1))
    found = []
    for form, need_on, need_off, extra in forms:
        for candidate in region:
            if candidate in seen or candidate == net or candidate not in base.driven or candidate in TIE_NETS:
                continue
            if not near(candidate, net):
                continue
            value = base_values[candidate]
            for invert in (False, True):
                probe = ones ^ value if invert else value
                if (probe & need_on) == need_on and (probe & need_off) == 0:
                    found.append({"form": form, "kind": "base", "net_source": candidate, "invert": invert,
                                  "cost": extra + (1 if invert else 0)})
                    break
            if len(found) > 4:
                break
    sized = []
    table = None
    for form, need_on, need_off, extra in forms:
        for candidate in new_cone:
            value = new_values[candidate]
            for invert in (False, True):
                probe = ones ^ value if invert else value
                if (probe & need_on) == need_on and (probe & need_off) == 0:
                    if table is None:
                        table = signature_table(base_values, seen, {net}, net)
                    size = cone_size(new, candidate, base_values, new_values, seen, ones, table=table)
                    sized.append({"form": form, "kind": "new", "net_source": candidate, "invert": invert,
                                  "cost": extra + size})
    sized.sort(key=lambda item: item["cost"])
    found.sort(key=lambda item: item["cost"])
    if not found and (not sized or sized[0]["cost"] > 4):
        # Inputs of the new logic, but not the state of the registers that it
        # fixes: their own value only decides where the fix doesn't matter
        support_nets = set()
        own = {point.split(":", 1)[1] for point in points if point.startswith("reg:")}
        for point in points:
            for point_net in new_point_nets(new, point):
                for input_net in nonlogic_inputs(new, point_net, 16):
                    twin = base_twin(base, new, input_net)
                    if twin and new.driven.get(input_net, ("",))[0] not in own:
                        support_nets.add(twin)
        seen = seen | {base.netlist.instances[name][1].get(pin) for name in own
                       for pin in base.netlist.instances[name][0].outputs if name in base.netlist.instances}
        for form, need_on, need_off, extra in forms:
            source = sop_source(base, net, seen, need_on, need_off, base_values, ones, support_nets=support_nets)
            if source is not None:
                source.update({"form": form, "cost": source["cost"] + extra})
                sized.append(source)
        sized.sort(key=lambda item: item["cost"])
    return found + sized[:8]


def sop_value(source, base_values, ones):
    value = 0
    for minterm in source["minterms"]:
        term = ones
        for net, bit in zip(source["support"], minterm):
            if bit is not None:
                term &= base_values[net] if bit else ones ^ base_values[net]
        value |= term
    return value


def base_twin(base, new, net):
    """The base net that carries a register output or port of the new netlist."""
    if net in new.netlist.inputs:
        return net
    source = new.driven.get(net)
    if not source or source[0] not in base.netlist.instances:
        return None
    return base.netlist.instances[source[0]][1].get(source[1])


def sop_source(base, net, seen, need_on, need_off, base_values, ones, depth=6, limit=16, support_nets=()):
    """A sum of products over base nets near the rewired one, for a function
    that no single net carries. The support is grown one net at a time, each
    the one that best parts the patterns that need 1 from those that need 0.
    Input combinations never seen give 0, and the check on other patterns
    judges that."""
    # Register outputs and ports that feed the new logic, which stand beside
    # their registers, and the nets just behind the rewired one
    pool = [candidate for candidate in fanin_nets(base, [pin_net for pin_net in gate_inputs(base, net)], depth)
            if candidate not in seen and candidate != net]
    pool += [candidate for candidate in support_nets if candidate not in seen and candidate in base_values]
    pool = [candidate for candidate in pool if near(candidate, net) and candidate not in TIE_NETS]
    pool = sorted(set(pool))
    mixed = [ones]
    settled = []
    support = []

    def conflicts(parts):
        return sum((part & need_on).bit_count() * (part & need_off).bit_count() for part in parts)

    # Only the blocks that hold both sides are split further
    while mixed:
        if len(support) == limit:
            return None
        best = None
        for candidate in pool:
            if candidate in support:
                continue
            value = base_values[candidate]
            split = []
            for part in mixed:
                for piece in (part & value, part & (ones ^ value)):
                    if piece:
                        split.append(piece)
            score = conflicts(split)
            if best is None or score < best[0]:
                best = (score, candidate, split)
        if best is None or best[0] >= conflicts(mixed):
            return None
        support.append(best[1])
        mixed = []
        for piece in best[2]:
            if piece & need_on and piece & need_off:
                mixed.append(piece)
            else:
                settled.append((piece, len(support)))
    # Products of the smaller side, the other side by inversion
    invert = need_off.bit_count() < need_on.bit_count()
    side = need_off if invert else need_on
    minterms = []
    for part, defined in settled:
        if part & side:
            index = (part & -part).bit_length() - 1
            minterms.append([(base_values[item] >> index) & 1 if place < defined else None
                             for place, item in enumerate(support)])
    return {"kind": "sop", "net_source": f"sop of {len(support)} nets", "invert": invert, "support": support,
            "minterms": minterms,
            "cost": max(1, sum(len([bit for bit in minterm if bit is not None]) for minterm in minterms) // 2)}


def gate_inputs(model, net):
    source = model.driven.get(net)
    if not source:
        return []
    cell, pins = model.netlist.instances[source[0]]
    return [pins[pin] for pin in cell.inputs if pin in pins]


def nonlogic_inputs(model, net, depth):
    """Register outputs and ports within depth levels behind a net."""
    found = set()
    frontier = [net]
    for level in range(depth):
        following = []
        for current in frontier:
            for pin_net in gate_inputs(model, current):
                source = model.driven.get(pin_net)
                if source and model.is_gate(source[0]):
                    following.append(pin_net)
                else:
                    found.add(pin_net)
        frontier = following
    return found


def signature_table(base_values, seen, exclude, anchor=None):
    """Base nets by value, outside the rewired net's fan-out, within reach of
    it, the nearest of equal ones first."""
    table = {}
    for candidate, value in base_values.items():
        if candidate in seen or candidate in exclude or candidate in nm.CONSTANTS or candidate in TIE_NETS:
            continue
        if not near(candidate, anchor):
            continue
        if value not in table or gap(candidate, anchor) < gap(table[value], anchor):
            table[value] = candidate
    return table


def cone_size(new, net, base_values, new_values, seen, ones, limit=64, table=None):
    table = signature_table(base_values, seen, ()) if table is None else table
    gates = set()
    frontier = [net]
    while frontier:
        current = frontier.pop()
        value = new_values.get(current, 0)
        if current != net and (value in table or (ones ^ value) in table):
            continue
        source = new.driven.get(current)
        if not source or not new.is_gate(source[0]):
            return limit + 1
        if source[0] in gates:
            continue
        gates.add(source[0])
        if len(gates) > limit:
            return limit + 1
        cell, pins = new.netlist.instances[source[0]]
        frontier.extend(pins[pin] for pin in cell.inputs if pin in pins)
    return len(gates)


def extract_patch(base, new, substitutions, base_values, new_values, ones, memo):
    """Gates of the new netlist that make each new function, with each cut
    named by the base net (and polarity) that carries its value."""
    gates = []
    leaves = {}
    roots = []
    copied = set()
    for substitution in substitutions:
        root = {"net": substitution["net"], "form": substitution["form"], "invert": substitution["invert"],
                "old": substitution["old"]}
        if substitution["kind"] == "base":
            root["leaf"] = substitution["net_source"]
            roots.append(root)
            continue
        if substitution["kind"] == "sop":
            root["support"] = substitution["support"]
            root["minterms"] = substitution["minterms"]
            roots.append(root)
            continue
        _, _, seen = fanout_gates(base, substitution["net"], memo)
        table = signature_table(base_values, seen, {substitution["net"]}, substitution["net"])

        def walk(net):
            value = new_values.get(net, 0)
            if net != substitution["net_source"]:
                if value in table:
                    leaves[net] = (table[value], False)
                    return
                if (ones ^ value) in table:
                    leaves[net] = (table[ones ^ value], True)
                    return
            source = new.driven.get(net)
            if not source or not new.is_gate(source[0]):
                fail(f"new net {net} has no base net of its value and no gate to copy")
            if source[0] in copied:
                return
            copied.add(source[0])
            cell, pins = new.netlist.instances[source[0]]
            for pin in cell.inputs:
                walk(pins[pin])
            gates.append(source[0])

        walk(substitution["net_source"])
        root["function"] = substitution["net_source"]
        roots.append(root)
    return {"gates": gates, "leaves": leaves, "roots": roots}


def verilog_name(net):
    return "n_" + re.sub(r"[^A-Za-z0-9_]", "_", net)


def write_outputs(arguments, new, substitutions, patch, changed, moves):
    inputs = sorted({leaf for leaf, invert in patch["leaves"].values()} |
                    {root["leaf"] for root in patch["roots"] if "leaf" in root} |
                    {net for root in patch["roots"] for net in root.get("support", [])} |
                    {root["old"] for root in patch["roots"] if root["form"] != "direct"})
    lines = ["// Patch logic written by scripts/eco_patch.py from the base and new netlists",
             "module eco_patch ("]
    ports = [f"  input  {verilog_name(leaf)}" for leaf in inputs]
    ports += [f"  output {verilog_name('root_' + root['net'])}" for root in patch["roots"]]
    lines.append(",\n".join(ports))
    lines.append(");")
    for leaf_net, (leaf, invert) in sorted(patch["leaves"].items()):
        lines.append(f"  wire {verilog_name('new_' + leaf_net)} = {'~' if invert else ''}{verilog_name(leaf)};")
    for instance in patch["gates"]:
        cell, pins = new.netlist.instances[instance]
        names = {pin: verilog_name("new_" + net) for pin, net in pins.items()}
        for pin, tree in cell.outputs.items():
            if pin in pins:
                lines.append(f"  wire {names[pin]} = {nm.tree_verilog(tree, names)};")
    for root in patch["roots"]:
        if "support" in root:
            products = []
            for minterm in root["minterms"]:
                literals = [f"{'' if bit else '~'}{verilog_name(net)}" for net, bit in zip(root["support"], minterm)
                            if bit is not None]
                products.append("(" + " & ".join(literals) + ")")
            source = "(" + (" | ".join(products) if products else "1'b0") + ")"
        elif "function" in root:
            source = verilog_name("new_" + root["function"])
        else:
            source = verilog_name(root["leaf"])
        term = f"{'~' if root['invert'] else ''}{source}"
        if root["form"] == "or":
            term = f"{verilog_name(root['old'])} | {term}"
        elif root["form"] == "and":
            term = f"{verilog_name(root['old'])} & {term}"
        lines.append(f"  assign {verilog_name('root_' + root['net'])} = {term};")
    lines.append("endmodule")
    with open(arguments.verilog, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    names = {verilog_name(leaf): leaf for leaf in inputs}
    names.update({verilog_name("root_" + root["net"]): root["net"] for root in patch["roots"]})
    record = {"changed": changed, "substitutions": substitutions, "roots": patch["roots"],
              "copied_gates": len(patch["gates"]), "port_names": names, "tie_moves": moves}
    with open(arguments.json, "w") as handle:
        json.dump(record, handle, indent=1)
    print(f"eco_patch: {len(substitutions)} nets rewired, {len(patch['gates'])} gates copied from the new "
          f"netlist, {len(inputs)} base nets read, {len(moves)} revision bits moved to their other tie")


if __name__ == "__main__":
    main()
