#!/usr/bin/env python3
"""Find the registers whose next state differs between two netlists, and write the patch that
gives a layout's changed registers the new netlist's next state.

    eco_cones.py --liberty LIB... --released REL --stepping NEW --layout LAYOUT --out DIR

REL, NEW and LAYOUT are netlists written by netlist_dump.tcl. The changed registers and outputs
go to DIR/changed.txt, the patch to DIR/patch.tcl. The run stops when a change lies outside the
registers that --expect names."""
import argparse
import fnmatch
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from netlist import Evaluator, Netlist, Solver, read_liberty, register_key  # noqa: E402

INVERTER = "INVx1_ASAP7_75t_R"


def data_pins(netlist, instance):
    master, pins = netlist.instances[instance]
    cell = netlist.cell(master)
    return {pin: net for pin, net in pins.items() if pin in cell["inputs"] and pin not in cell["clocks"]}


def structure(evaluator, roots, memo):
    """A hash of each net's gate structure down to its leaves."""
    netlist = evaluator.netlist
    for root in roots:
        stack = [root]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            leaf = evaluator.leaf(net)
            if leaf is not None:
                memo[net] = hash(leaf)
                stack.pop()
                continue
            instance, pin = netlist.driver[net]
            master, pins = netlist.instances[instance]
            inputs = evaluator._inputs(master, pin)
            pending = [pins[name] for name in inputs if pins[name] not in memo]
            if pending:
                stack.extend(pending)
                continue
            tree = netlist.cell(master)["outputs"][pin]
            memo[net] = hash((repr(tree), tuple((name, memo[pins[name]]) for name in inputs)))
            stack.pop()
    return memo


class Comparison:
    """Signatures over shared random patterns, refined by the solver's counterexamples."""

    def __init__(self, left, right, width=256):
        self.left, self.right = left, right
        self.patterns = {"__width__": width}
        self.solver = Solver()
        self.definitions, self.leaves = [], {}

    def simulate(self, left_nets, right_nets):
        self.left.values, self.right.values = {}, {}
        self.left.simulate(left_nets, self.patterns)
        self.right.simulate(right_nets, self.patterns)

    def add_counterexample(self, model):
        width = self.patterns["__width__"]
        for leaf, bits in list(self.patterns.items()):
            if leaf == "__width__":
                continue
            bit = model.get(leaf, random.getrandbits(1))
            self.patterns[leaf] = bits | (bit << width)
        self.patterns["__width__"] = width + 1

    def prove(self, pairs):
        """Solver verdicts for (left net, right net, complement) pairs: None where equal."""
        queries = []
        for left_net, right_net, complement in pairs:
            a = self.left.term(left_net, self.definitions, self.leaves)
            b = self.right.term(right_net, self.definitions, self.leaves)
            queries.append((a, b, complement))
        return self.solver.differ(self.definitions, self.leaves, queries)


def fanout_registers(netlist, instance, registers):
    """Keys of the registers whose data inputs the instance's outputs reach through logic."""
    master, pins = netlist.instances[instance]
    stack = [net for pin, net in pins.items() if pin in netlist.cell(master)["outputs"]]
    seen, reached = set(stack), set()
    while stack:
        net = stack.pop()
        for load, pin in netlist.loads.get(net, []):
            load_master, load_pins = netlist.instances[load]
            cell = netlist.cell(load_master)
            if cell["sequential"]:
                if pin not in cell["clocks"] and load in registers:
                    reached.add(registers[load])
                continue
            for output, output_net in load_pins.items():
                if output in cell["outputs"] and output_net not in seen:
                    seen.add(output_net)
                    stack.append(output_net)
    return reached


def pair_renamed(released, stepping):
    """Registers that synthesis named differently, paired by the registers that they feed.

    Each renamed register of the stepping takes the name of the released register whose fan-out
    registers it keeps the most of. A wrong pair shows as a change of the registers that
    read it, so the proof that follows checks the pairing."""
    left = {name: register_key(name) for name in released.instances if released.sequential(name)}
    right = {name: register_key(name) for name in stepping.instances if stepping.sequential(name)}
    left_only = sorted(set(left.values()) - set(right.values()))
    right_only = sorted(set(right.values()) - set(left.values()))
    by_key_left = {key: name for name, key in left.items()}
    by_key_right = {key: name for name, key in right.items()}
    if len(left_only) != len(right_only):
        return {}, left_only, right_only
    left_fanout = {key: fanout_registers(released, by_key_left[key], left) for key in left_only}
    right_fanout = {key: fanout_registers(stepping, by_key_right[key], right) for key in right_only}
    alias, taken = {}, set()
    for key in right_only:
        scores = sorted(((len(right_fanout[key] & left_fanout[other]) / max(1, len(left_fanout[other])),
                          other) for other in left_only if other not in taken), reverse=True)
        if not scores or (len(scores) > 1 and scores[0][0] == scores[1][0]) or scores[0][0] == 0:
            return {}, left_only, right_only
        taken.add(scores[0][1])
        alias[by_key_right[key]] = scores[0][1]
        print(f"eco_cones: register {key} of the stepping paired with {scores[0][1]} "
              f"(fan-out overlap {scores[0][0]:.2f})")
    return alias, [], []


def changed_registers(released, stepping, alias):
    """Registers and output ports whose next-state function differs, and registers in one only."""
    left = Evaluator(released, "released")
    right = Evaluator(stepping, "stepping", alias=alias)
    left_registers = {register_key(name): name for name in released.instances if released.sequential(name)}
    right_registers = {alias.get(name, register_key(name)): name
                       for name in stepping.instances if stepping.sequential(name)}
    only = sorted(set(left_registers) ^ set(right_registers))

    points = []
    for key in sorted(set(left_registers) & set(right_registers)):
        left_pins = data_pins(released, left_registers[key])
        right_pins = data_pins(stepping, right_registers[key])
        for pin in sorted(set(left_pins) | set(right_pins)):
            if pin not in left_pins or pin not in right_pins:
                only.append(f"{key}/{pin}")
                continue
            points.append((f"{key}/{pin}", left_pins[pin], right_pins[pin]))
    for name, (direction, net) in sorted(released.ports.items()):
        if direction == "OUTPUT":
            other = stepping.ports.get(name)
            if other is None:
                only.append(name)
            else:
                points.append((name, net, other[1]))

    left_hash = structure(left, [p[1] for p in points], {})
    right_hash = structure(right, [p[2] for p in points], {})
    open_points = [p for p in points if left_hash[p[1]] != right_hash[p[2]]]
    print(f"eco_cones: {len(points)} register inputs and outputs, {len(open_points)} differ in structure")

    comparison = Comparison(left, right)
    comparison.simulate([p[1] for p in open_points], [p[2] for p in open_points])
    changed, to_prove = [], []
    for point in open_points:
        if left.values[point[1]] != right.values[point[2]]:
            changed.append(point[0])
        else:
            to_prove.append(point)
    print(f"eco_cones: {len(changed)} differ in simulation, {len(to_prove)} go to the solver")
    for point, verdict in zip(to_prove, comparison.prove([(p[1], p[2], False) for p in to_prove])):
        if verdict is not None:
            changed.append(point[0])
    return sorted(changed), sorted(only)


def build_patch(layout, stepping, registers, alias):
    """New cells that give each register of the layout the stepping's next state, reusing every
    net of the layout's cones that the solver proves equal to a net of the stepping's."""
    left = Evaluator(layout, "layout", held={"scan_en": 0})
    right = Evaluator(stepping, "stepping", alias=alias)
    layout_registers = {register_key(name): name for name in layout.instances if layout.sequential(name)}
    stepping_registers = {alias.get(name, register_key(name)): name
                          for name in stepping.instances if stepping.sequential(name)}

    targets = []
    for register in registers:
        key, pin = register.rsplit("/", 1)
        layout_instance = layout_registers[key]
        stepping_instance = stepping_registers[key]
        targets.append((layout_instance, pin, layout.instances[layout_instance][1][pin],
                        stepping.instances[stepping_instance][1][pin]))

    left_nets, _ = left.fanin([t[2] for t in targets])
    right_nets, right_instances = right.fanin([t[3] for t in targets])

    # Leaves of the stepping's cones map to the layout's by register name, pin or port.
    leaf_nets = {}
    for name, (master, pins) in layout.instances.items():
        if layout.sequential(name):
            for pin, net in pins.items():
                if pin in layout.cell(master)["outputs"]:
                    leaf_nets[("register", register_key(name) + "/" + pin)] = net
    for name, (direction, net) in layout.ports.items():
        if direction == "INPUT":
            leaf_nets[("port", name)] = net

    # Topological order of the stepping's cone nets
    order, seen = [], set()
    for root in [t[3] for t in targets]:
        stack = [(root, False)]
        while stack:
            net, expanded = stack.pop()
            if expanded:
                order.append(net)
                continue
            if net in seen:
                continue
            seen.add(net)
            stack.append((net, True))
            if right.leaf(net) is None:
                instance, pin = stepping.driver[net]
                master, pins = stepping.instances[instance]
                stack.extend((pins[name], False) for name in right._inputs(master, pin))

    comparison = Comparison(left, right, width=512)
    mapped = {}
    candidates = sorted(left_nets)
    pending = []
    for net in order:
        leaf = right.leaf(net)
        if leaf is None:
            pending.append(net)
        elif leaf[0] == "const":
            mapped[net] = ("const", leaf[1])
        elif leaf in leaf_nets:
            mapped[net] = (leaf_nets[leaf], False)
        else:
            raise SystemExit(f"eco_cones: leaf {leaf} of the new cones is not in the layout")

    # Match by signature, and let the solver settle each candidate; a counterexample refines
    # the signatures before the next round.
    tried = set()
    while True:
        comparison.simulate(candidates, pending)
        index = {}
        for net in candidates:
            index.setdefault(left.values[net], []).append(net)
        mask = (1 << comparison.patterns["__width__"]) - 1
        queries = []
        for net in pending:
            if net in mapped:
                continue
            value = right.values[net]
            for complement, signature in ((False, value), (True, ~value & mask)):
                found = [c for c in index.get(signature, []) if (c, net, complement) not in tried]
                if found:
                    queries.append((found[0], net, complement))
                    break
        if not queries:
            break
        for query, verdict in zip(queries, comparison.prove(queries)):
            tried.add(query)
            if verdict is None:
                mapped.setdefault(query[1], (query[0], query[2]))
            else:
                comparison.add_counterexample(verdict)

    # The patch: copies of the stepping's cells where no layout net serves
    cells, new_net_of, inverted, counter = [], {}, {}, [0]

    def new_name(kind):
        counter[0] += 1
        return f"u_regs/eco_b0_{kind}_{counter[0]}"

    def connect(net):
        if net in new_net_of:
            return new_net_of[net]
        if net in mapped:
            target, complement = mapped[net]
            if target == "const":
                raise SystemExit(f"eco_cones: constant net {net} in the new cones")
            if not complement:
                new_net_of[net] = target
                return target
            if target not in inverted:
                inverted[target] = new_name("net")
                cells.append((new_name("cell"), INVERTER, [("A", target), ("Y", inverted[target])]))
            new_net_of[net] = inverted[target]
            return inverted[target]
        instance, pin = stepping.driver[net]
        master, pins = stepping.instances[instance]
        output = new_name("net")
        new_net_of[net] = output
        connections = [(name, connect(pins[name])) for name in right._inputs(master, pin)]
        cells.append((new_name("cell"), master, connections + [(pin, output)]))
        return output

    edits = [(layout_instance, pin, connect(stepping_net)) for layout_instance, pin, _, stepping_net in targets]
    reused = sum(1 for net in order if net in mapped and right.leaf(net) is None)
    print(f"eco_cones: {len(right_instances)} cells in the new cones, {reused} of their nets found in the "
          f"layout, {len(cells)} cells to add")
    return edits, cells


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--released", required=True)
    parser.add_argument("--stepping", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--expect", nargs="+", required=True, help="names of the register inputs that may change, * as wildcard")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    random.seed(1)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    cells = read_liberty(args.liberty)
    released = Netlist(args.released, cells)
    stepping = Netlist(args.stepping, cells)
    alias, left_only, right_only = pair_renamed(released, stepping)
    changed, only = changed_registers(released, stepping, alias)
    with open(out / "changed.txt", "w") as report:
        for name in changed:
            report.write(f"changed {name}\n")
        for name in only:
            report.write(f"only_in_one {name}\n")
    print(f"eco_cones: {len(changed)} register inputs or outputs changed, {len(only)} in one netlist only")
    for name in changed:
        print(f"eco_cones: changed {name}")
    unexpected = [name for name in changed if not any(
        fnmatch.fnmatchcase(name.replace("\\", ""), pattern.replace("[", "[[]")) for pattern in args.expect)]
    if only or unexpected or not changed:
        for name in only + unexpected:
            print(f"eco_cones: unexpected change {name}")
        print("ECO_CONES FAIL the changes are not the expected registers")
        return 1

    layout = Netlist(args.layout, cells)
    edits, new_cells = build_patch(layout, stepping, changed, alias)
    with open(out / "patch.tcl", "w") as patch:
        patch.write("# Written by flow/b0/eco_cones.py\n")
        patch.write("set patch_cells {\n")
        for name, master, connections in new_cells:
            pins = " ".join(f"{{{pin} {tcl_word(net)}}}" for pin, net in connections)
            patch.write(f"  {{{tcl_word(name)} {master} {{{pins}}}}}\n")
        patch.write("}\nset patch_registers {\n")
        for instance, pin, net in edits:
            patch.write(f"  {{{tcl_word(instance)} {pin} {tcl_word(net)}}}\n")
        patch.write("}\n")
    print(f"ECO_CONES PASS {len(changed)} register inputs changed, {len(new_cells)} cells in the patch")
    return 0


if __name__ == "__main__":
    sys.exit(main())
