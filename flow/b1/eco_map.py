"""Map an ECO netlist onto the free spare cells of a layout, nearest first.

    openroad -python -exit eco_map.py START.odb PATCH.eco OUT_DIR

Writes OUT_DIR/edits.tcl (the connections for flow/b1/eco_stage.tcl), OUT_DIR/spares_used.txt
and OUT_DIR/eco_map.rpt. Stops on a net, register or spare that is not there. A patch line
'BYPASS PORT' bypasses the one hold buffer on PORT and frees it as a spare buffer."""
import collections
import pathlib
import re
import sys

import odb

CELL_TYPES = {"NAND2", "NOR2", "INV", "AOI21", "OAI21", "XOR2", "AO22", "BUF"}
OUTPUT_PIN = "Y"
NET_PREFIX = "u_regs/eco_b1_"
NEAR_BLOCK_UM = 30.0


def fail(message):
    print(f"ECO_MAP FAIL {message}")
    sys.exit(1)


def cell_type(master_name):
    match = re.match(r"([A-Z0-9]+?)x", master_name)
    return match.group(1) if match else master_name


def read_patch(path):
    gates, data, bypass = [], [], []
    gate_line = re.compile(r"^(\w+)\s*=\s*(\w+)\((.*)\)$")
    bypass_line = re.compile(r"^BYPASS\s+(\S+)$")
    data_line = re.compile(r"^(\S+)/(\w+)\s*<=\s*(\w+)$")
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = gate_line.match(line)
        if match:
            output, kind, body = match.groups()
            if kind not in CELL_TYPES:
                fail(f"{path}:{number}: {kind} is not a spare cell type")
            pins = [tuple(item.strip().split("=", 1)) for item in body.split(",")]
            if any(len(pin) != 2 for pin in pins):
                fail(f"{path}:{number}: cannot read the pins")
            gates.append({"name": output, "type": kind, "inputs": dict(pins), "line": number})
            continue
        match = data_line.match(line)
        if match:
            data.append(match.groups())
            continue
        match = bypass_line.match(line)
        if match:
            bypass.append(match.group(1))
            continue
        fail(f"{path}:{number}: cannot read '{line}'")
    names = [gate["name"] for gate in gates]
    if len(set(names)) != len(names):
        fail(f"{path}: a new net is driven twice")
    if len(bypass) > 1:
        fail(f"{path}: more than one BYPASS line")
    return gates, data, bypass


def main():
    if len(sys.argv) != 4:
        fail("usage: eco_map.py START.odb PATCH.eco OUT_DIR")
    start, patch_path, out_dir = sys.argv[1:]
    out = pathlib.Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)

    database = odb.dbDatabase.create()
    odb.read_db(database, start)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def centre(box):
        return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)

    gates, data, bypass = read_patch(patch_path)
    new_nets = {gate["name"] for gate in gates}

    # FREE SPARES
    # A spare is free when every input is on a tie of its group and its output drives nothing.
    spares = collections.defaultdict(list)
    ties = {}
    for inst in block.getInsts():
        match = re.match(r"(spare_g[0-9]+)_", inst.getName())
        if not match:
            continue
        group = match.group(1)
        kind = cell_type(inst.getMaster().getName())
        if kind in ("TIELO", "TIEHI"):
            ties[(group, kind == "TIEHI")] = f"{group}_{'high' if kind == 'TIEHI' else 'low'}"
            continue
        free = True
        for iterm in inst.getITerms():
            if iterm.getSigType() != "SIGNAL":
                continue
            net = iterm.getNet()
            if iterm.getIoType() == "INPUT":
                free &= net is not None and net.getName().startswith(group + "_")
            elif net is not None and len(net.getITerms()) + len(net.getBTerms()) > 1:
                free = False
        if free:
            spares[kind].append((inst, group, centre(inst.getBBox())))
    for key, name in ties.items():
        if block.findNet(name) is None:
            fail(f"no tie net {name}")

    # PIN PLACES OF EXISTING NETS
    def net_points(name):
        net = block.findNet(name)
        if net is None:
            fail(f"no net {name} in {start}")
        points = [centre(iterm.getInst().getBBox()) for iterm in net.getITerms()]
        points += [centre(bterm.getBBox()) for bterm in net.getBTerms()]
        return points

    register_pins = {}
    for instance, pin, net in data:
        inst = block.findInst(instance)
        if inst is None or inst.findITerm(pin) is None:
            fail(f"no pin {instance}/{pin}")
        if net not in new_nets:
            fail(f"{instance}/{pin} moves to {net}, which the patch does not drive")
        register_pins.setdefault(net, []).append(centre(inst.getBBox()))

    for gate in gates:
        for pin, net in gate["inputs"].items():
            if net not in new_nets and net not in ("0", "1"):
                net_points(net)

    # MAPPING
    # Gates that drive data pins are placed first, and each gate then goes to the free spare of
    # its type with the least total distance to the pins it connects, including the spares
    # already taken by its loads.
    loads_of = collections.defaultdict(list)
    for gate in gates:
        for net in gate["inputs"].values():
            if net in new_nets:
                loads_of[net].append(gate["name"])
    order, seen = [], set()

    def visit(name):
        if name in seen:
            return
        seen.add(name)
        for load in loads_of[name]:
            visit(load)
        order.append(name)
    for gate in gates:
        visit(gate["name"])
    order.reverse()
    by_name = {gate["name"]: gate for gate in gates}

    drivers_of = {gate["name"]: [net for net in gate["inputs"].values() if net in new_nets] for gate in gates}

    def targets_of(name):
        gate = by_name[name]
        targets = []
        for net in gate["inputs"].values():
            if net in ("0", "1"):
                continue
            if net in new_nets:
                if net in placed:
                    targets.append([placed[net]["place"]])
            else:
                targets.append(net_points(net))
        targets += [[point] for point in register_pins.get(name, [])]
        targets += [[placed[load]["place"]] for load in loads_of[name] if load in placed]
        return targets

    def cost(targets, place):
        reach = [min(abs(place[0] - x) + abs(place[1] - y) for x, y in points) for points in targets]
        return (sum(reach), max(reach))

    def put(name, entry, targets):
        inst, group, place = entry
        total, farthest = cost(targets, place)
        placed[name] = {"spare": inst.getName(), "group": group, "place": place, "entry": entry,
                        "total": total, "farthest": farthest}
        taken.add(inst.getName())

    def best_spare(name, targets):
        best = None
        for entry in spares[by_name[name]["type"]]:
            if entry[0].getName() in taken:
                continue
            value = cost(targets, entry[2])
            if best is None or value < best[0]:
                best = (value, entry)
        if best is None:
            fail(f"no free {by_name[name]['type']} spare left for gate {name}")
        return best[1]

    # A first pass places each gate once its loads are placed. Later passes move each gate to
    # its best free spare with every neighbour placed, and swap gates of one type where that
    # shortens both, until nothing changes.
    placed = {}
    taken = set()
    for name in order:
        targets = targets_of(name)
        if not targets:
            fail(f"gate {name} connects no placed pin")
        put(name, best_spare(name, targets), targets)
    for _ in range(20):
        changed = False
        for name in order:
            taken.discard(placed[name]["spare"])
            targets = targets_of(name)
            entry = best_spare(name, targets)
            changed |= entry[0].getName() != placed[name]["spare"]
            put(name, entry, targets)
        for first in order:
            for second in order:
                if first >= second or by_name[first]["type"] != by_name[second]["type"]:
                    continue
                one, two = targets_of(first), targets_of(second)
                here = cost(one, placed[first]["place"])[0] + cost(two, placed[second]["place"])[0]
                there = cost(one, placed[second]["place"])[0] + cost(two, placed[first]["place"])[0]
                if there < here - 1e-6:
                    first_entry, second_entry = placed[first]["entry"], placed[second]["entry"]
                    put(first, second_entry, one)
                    put(second, first_entry, two)
                    changed = True
        if not changed:
            break
    for name in order:
        targets = targets_of(name)
        put(name, placed[name]["entry"], targets)

    # EDITS
    lines = ["# Written by flow/b1/eco_map.py from " + pathlib.Path(patch_path).name, "set eco_gates {"]
    report = ["Gates of the patch on their spares (distance: largest and total Manhattan distance",
              "from the spare to the nearest pin of each net it connects, um)", "",
              f"{'gate':26} {'type':6} {'spare':24} {'x':>8} {'y':>8} {'largest':>8} {'total':>8}"]
    for gate in gates:
        where = placed[gate["name"]]
        pins = []
        for pin, net in gate["inputs"].items():
            if net in ("0", "1"):
                pins.append(f"{{{pin} {{{ties[(where['group'], net == '1')]}}}}}")
            elif net in new_nets:
                pins.append(f"{{{pin} {{{NET_PREFIX}{net}}}}}")
            else:
                pins.append(f"{{{pin} {{{net}}}}}")
        pins.append(f"{{{OUTPUT_PIN} {{{NET_PREFIX}{gate['name']}}}}}")
        lines.append(f"  {{{gate['name']} {where['spare']} {{{' '.join(pins)}}}}}")
        report.append(f"{gate['name']:26} {gate['type']:6} {where['spare']:24} {where['place'][0]:8.2f} "
                      f"{where['place'][1]:8.2f} {where['farthest']:8.2f} {where['total']:8.2f}")
    # Data pins of registers are the changed points; other pins are loads that a gate takes over.
    def is_register(instance):
        return block.findInst(instance).findITerm("CLK") is not None

    for label, wanted in (("patch_registers", True), ("eco_loads", False)):
        lines.append(f"}}\nset {label} {{")
        for instance, pin, net in data:
            if is_register(instance) == wanted:
                lines.append(f"  {{{{{instance}}} {pin} {{{NET_PREFIX}{net}}}}}")
    lines.append("}")

    # BYPASS
    # B0's hold buffer on the port goes to the low tie of the nearest group and becomes a spare.
    freed = None
    if bypass:
        port_name = bypass[0]
        port = block.findBTerm(port_name)
        if port is None or port.getNet() is None:
            fail(f"no port {port_name}")
        buffers = [iterm.getInst() for iterm in port.getNet().getITerms()
                   if iterm.getIoType() == "INPUT" and cell_type(iterm.getInst().getMaster().getName()) == "BUF"
                   and iterm.getInst().getName().startswith("hold")]
        if len(buffers) != 1:
            fail(f"{port_name} has {len(buffers)} hold buffers, not one")
        buffer = buffers[0]
        place = centre(buffer.getBBox())
        groups = {}
        for (group, high), name in ties.items():
            if not high:
                inst = block.findInst(f"{group}_tielo")
                groups[name] = centre(inst.getBBox())
        tie = min(groups, key=lambda name: abs(groups[name][0] - place[0]) + abs(groups[name][1] - place[1]))
        tie_distance = abs(groups[tie][0] - place[0]) + abs(groups[tie][1] - place[1])
        freed = (buffer.getName(), port_name, tie, place, tie_distance)
        lines.append(f"set eco_bypass {{{buffer.getName()} {{{port_name}}} {tie}}}")
    else:
        lines.append("set eco_bypass {}")
    (out / "edits.tcl").write_text("\n".join(lines) + "\n")

    # SPARES USED AND LEFT
    with open(out / "spares_used.txt", "w") as listing:
        listing.write("# Written by flow/b1/eco_map.py: spares that stepping B1 takes, and the hold buffer that it frees\n")
        for gate in gates:
            listing.write(f"used {placed[gate['name']]['spare']} {gate['type']} {gate['name']}\n")
        if freed:
            listing.write(f"freed {freed[0]} BUF {freed[2]}\n")

    used = collections.Counter(gate["type"] for gate in gates)
    registers = [centre(block.findInst(instance).getBBox()) for instance, _, _ in data if is_register(instance)]
    middle = (sum(x for x, _ in registers) / len(registers), sum(y for _, y in registers) / len(registers))
    if freed:
        name, port_name, tie, place, tie_distance = freed
        report += ["", f"Hold buffer {name} on {port_name} at ({place[0]:.2f}, {place[1]:.2f}) is freed, "
                   f"its input on {tie} ({tie_distance:.2f} um)"]
    report += ["",
               f"Spares by type: used, and left within {NEAR_BLOCK_UM:.0f} um of the changed registers' centre "
               f"({middle[0]:.2f}, {middle[1]:.2f}) and in all",
               f"{'type':6} {'used':>5} {'near':>5} {'left':>5}"]
    for kind in sorted(spares):
        left = [entry for entry in spares[kind] if entry[0].getName() not in taken]
        near = [entry for entry in left
                if abs(entry[2][0] - middle[0]) + abs(entry[2][1] - middle[1]) <= NEAR_BLOCK_UM]
        extra = 1 if kind == "BUF" and freed else 0
        report.append(f"{kind:6} {used.get(kind, 0):5d} {len(near) + extra:5d} {len(left) + extra:5d}")
    if freed:
        report.append("(the freed hold buffer is counted among the BUF spares left)")
    (out / "eco_map.rpt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    moved = sum(1 for instance, _, _ in data if is_register(instance))
    print(f"ECO_MAP PASS {len(gates)} gates on spares, {moved} register data pins and {len(data) - moved} "
          f"other loads moved, " + (f"hold buffer {freed[0]} freed" if freed else "no hold buffer bypassed"))


main()
