#!/usr/bin/env python3
"""Prove a patched layout's next-state functions against the stepping's synthesis.

    eco_proof.py --liberty LIB... --base-synth B0 --synth B1 --start START --patched PATCHED
                 --expect NAME...

Every netlist is written by flow/b0/netlist_dump.tcl. The changes between the two syntheses must
be the registers that --expect names; the patched layout's data pins of those registers must
equal the new synthesis, and every other register input and output port must equal the start
layout's. Prints ECO_PROOF PASS or FAIL."""
import argparse
import fnmatch
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "b0"))
from eco_cones import Comparison, changed_registers, data_pins, pair_renamed, structure  # noqa: E402
from netlist import Evaluator, Netlist, read_liberty, register_key  # noqa: E402


def fail(message):
    print(f"ECO_PROOF FAIL {message}")
    sys.exit(1)


def registers_by_key(netlist, alias=None):
    alias = alias or {}
    return {alias.get(name, register_key(name)): name for name in netlist.instances if netlist.sequential(name)}


def prove(left, right, points, label):
    """Points (name, left net, right net) that differ, after simulation and the solver."""
    comparison = Comparison(left, right)
    comparison.simulate([point[1] for point in points], [point[2] for point in points])
    differ, to_prove = [], []
    for point in points:
        (differ if left.values[point[1]] != right.values[point[2]] else to_prove).append(point)
    for point, verdict in zip(to_prove, comparison.prove([(p[1], p[2], False) for p in to_prove])):
        if verdict is not None:
            differ.append(point)
    print(f"eco_proof: {label}: {len(points)} points, {len(to_prove)} to the solver, {len(differ)} differ")
    return sorted(point[0] for point in differ)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--base-synth", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--expect", nargs="+", required=True)
    args = parser.parse_args()
    random.seed(1)

    cells = read_liberty(args.liberty)
    base = Netlist(args.base_synth, cells)
    synth = Netlist(args.synth, cells)

    # CHANGES BETWEEN THE SYNTHESES
    alias, left_only, right_only = pair_renamed(base, synth)
    if left_only or right_only:
        fail(f"registers in one synthesis only: {(left_only + right_only)[:10]}")
    changed, only = changed_registers(base, synth, alias)
    expected = [name for name in changed if any(
        fnmatch.fnmatchcase(name.replace("\\", ""), pattern.replace("[", "[[]")) for pattern in args.expect)]
    for name in changed:
        print(f"eco_proof: synthesis changes {name}")
    if only or len(expected) != len(changed):
        fail(f"the syntheses differ outside the expected registers: {sorted(set(changed) - set(expected)) + only}")
    if len(changed) != len(args.expect):
        fail(f"{len(changed)} register inputs changed, {len(args.expect)} expected")

    # PATCHED DATA PINS AGAINST THE NEW SYNTHESIS
    # Registers that B1's synthesis named differently from the layout are paired again.
    start = Netlist(args.start, cells)
    patched = Netlist(args.patched, cells)
    layout_alias, left_only, right_only = pair_renamed(patched, synth)
    if left_only or right_only:
        fail(f"registers in the layout or the synthesis only: {(left_only + right_only)[:10]}")
    layout_registers = registers_by_key(patched)
    synth_registers = registers_by_key(synth, layout_alias)
    points = []
    for name in changed:
        key, pin = name.rsplit("/", 1)
        if key not in layout_registers:
            fail(f"no register {key} in the patched layout")
        points.append((name, patched.instances[layout_registers[key]][1][pin],
                       synth.instances[synth_registers[key]][1][pin]))
    left = Evaluator(patched, "patched", held={"scan_en": 0})
    right = Evaluator(synth, "synth", alias=layout_alias)
    differ = prove(left, right, points, "changed registers against the synthesis")
    for name in differ:
        print(f"eco_proof: {name} differs from the synthesis")

    # EVERY OTHER POINT AGAINST THE START
    start_registers = registers_by_key(start)
    if set(start_registers) != set(layout_registers):
        fail("the patched layout's registers are not the start's")
    others = []
    for key, name in sorted(start_registers.items()):
        start_pins = data_pins(start, name)
        patched_pins = data_pins(patched, layout_registers[key])
        for pin in sorted(start_pins):
            if f"{key}/{pin}" not in changed:
                others.append((f"{key}/{pin}", start_pins[pin], patched_pins[pin]))
    for name, (direction, net) in sorted(start.ports.items()):
        if direction == "OUTPUT":
            others.append((name, net, patched.ports[name][1]))
    start_evaluator = Evaluator(start, "start")
    patched_evaluator = Evaluator(patched, "patched")
    start_hash = structure(start_evaluator, [point[1] for point in others], {})
    patched_hash = structure(patched_evaluator, [point[2] for point in others], {})
    open_points = [point for point in others if start_hash[point[1]] != patched_hash[point[2]]]
    print(f"eco_proof: {len(others)} other register inputs and outputs, {len(open_points)} differ in structure")
    for point in open_points:
        print(f"eco_proof: structure changed at {point[0]}")
    moved = prove(Evaluator(start, "start"), Evaluator(patched, "patched"), open_points, "other points against the start")
    for name in moved:
        print(f"eco_proof: {name} differs from the start")

    if differ or moved:
        fail(f"{len(differ)} changed data pins differ from the synthesis, {len(moved)} other points from the start")
    print(f"ECO_PROOF PASS {len(points)} changed data pins equal the synthesis, {len(others)} other points "
          f"equal the start ({len(open_points)} of them by proof)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
