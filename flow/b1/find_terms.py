#!/usr/bin/env python3
"""Find the nets of a layout that carry the terms of B1's patch, in either polarity.

    find_terms.py --liberty LIB... --layout NETLIST [--out FILE]

NETLIST is written by flow/b0/netlist_dump.tcl. Each term is defined below from register
outputs and nets of the layout; a net is listed when the solver proves it equal to the term or
to its complement (scan_en held at 0)."""
import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "b0"))
from netlist import Evaluator, Netlist, Solver, read_liberty, register_key  # noqa: E402

CHANGED = [f"u_regs/{name}_count\\[{bit}\\]" for name in ("misrouted", "dropped") for bit in range(4)] + [
    "u_regs/misrouted_seen", "u_regs/dropped_seen", "u_regs/end_without_start_seen",
    "u_regs/init_ignored_seen", "u_regs/read_data\\[0\\]"]


class Bits:
    """A term over shared patterns: simulated bits and its SMT-LIB text side by side."""

    def __init__(self, value, smt, mask):
        self.value, self.smt, self.mask = value, smt, mask

    def __and__(self, other):
        return Bits(self.value & other.value, f"(and {self.smt} {other.smt})", self.mask)

    def __or__(self, other):
        return Bits(self.value | other.value, f"(or {self.smt} {other.smt})", self.mask)

    def __invert__(self):
        return Bits(~self.value & self.mask, f"(not {self.smt})", self.mask)


def terms(q, net):
    """The patch's terms, from register outputs q(name) and layout nets net(name)."""
    reset = q("core_reset")
    holdoff = q("u_regs/holdoff_count\\[0\\]")
    for bit in range(1, 6):
        holdoff = holdoff | q(f"u_regs/holdoff_count\\[{bit}\\]")
    access = q("u_regs/request_synchronizer/data_out") & ~q("u_regs/acknowledge_level") & ~reset & ~holdoff
    write = q("u_reg_port/request_write")

    def address_is(value):
        result = None
        for bit in range(16):
            term = q(f"u_reg_port/request_address\\[{bit}\\]")
            term = term if value >> bit & 1 else ~term
            result = term if result is None else result & term
        return result

    clear = access & write & address_is(0x0004) & q("u_reg_port/request_data\\[1\\]")
    found = {
        "core_reset": reset,
        "access": access,
        "request_write": write,
        "read_access": access & ~write,
        "address_is_id": address_is(0x0000),
        "address_is_control": address_is(0x0004),
        "clear": clear,
        "reset_or_clear": reset | clear,
        "id_read": access & ~write & address_is(0x0000),
        "misrouted_any": q("u_regs/misrouted_any"),
        "dropped_any": q("u_regs/dropped_any"),
        "end_without_start": net("end_without_start"),
        "init_ignored": net("init_ignored"),
    }
    for name in ("misrouted", "dropped"):
        for bit in range(4):
            found[f"{name}_sum[{bit}]"] = q(f"u_regs/{name}_sum\\[{bit}\\]")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--out")
    args = parser.parse_args()
    random.seed(1)

    layout = Netlist(args.layout, read_liberty(args.liberty))
    evaluator = Evaluator(layout, "layout", held={"scan_en": 0})
    registers = {register_key(name): name for name in layout.instances if layout.sequential(name)}

    # Candidates: every net in the fan-in of the register block's and round control's registers
    roots = []
    for key, name in registers.items():
        if key.startswith(("u_regs/", "u_round/")):
            master, pins = layout.instances[name]
            cell = layout.cell(master)
            roots += [net for pin, net in pins.items() if pin in cell["inputs"] and pin not in cell["clocks"]]
    candidates, _ = evaluator.fanin(roots)
    candidates = sorted(candidates)

    width = 512
    patterns = {"__width__": width}
    mask = (1 << width) - 1
    evaluator.simulate(candidates, patterns)
    definitions, leaves = [], {}

    def q(key):
        if key not in registers:
            raise SystemExit(f"find_terms: no register {key} in the layout")
        name = registers[key]
        master, pins = layout.instances[name]
        for pin, invert in (("Q", False), ("QN", True)):
            if pin in pins:
                bits = Bits(evaluator.values.get(pins[pin]) if pins[pin] in evaluator.values else
                            evaluator.simulate([pins[pin]], patterns)[pins[pin]],
                            evaluator.term(pins[pin], definitions, leaves), mask)
                return ~bits if invert else bits
        raise SystemExit(f"find_terms: register {key} has no output net")

    def net(name):
        if name not in layout.driver:
            raise SystemExit(f"find_terms: no net {name} in the layout")
        value = evaluator.simulate([name], patterns)[name]
        return Bits(value, evaluator.term(name, definitions, leaves), mask)

    index = {}
    for candidate in candidates:
        index.setdefault(evaluator.values[candidate], []).append(candidate)

    lines = []
    solver = Solver()
    for name, term in terms(q, net).items():
        queries = []
        for invert in (False, True):
            signature = (~term.value & mask) if invert else term.value
            for candidate in index.get(signature, []):
                smt = evaluator.term(candidate, definitions, leaves)
                queries.append((candidate, invert, smt))
        proved = []
        if queries:
            verdicts = solver.differ(definitions, leaves, [(smt, term.smt, invert) for _, invert, smt in queries])
            proved = [(candidate, invert) for (candidate, invert, _), verdict in zip(queries, verdicts)
                      if verdict is None]
        if not proved:
            lines.append(f"{name:22} none")
        for candidate, invert in proved:
            driver = layout.driver[candidate]
            source = "port" if driver[0] == "port" else f"{driver[0]} {layout.instances[driver[0]][0]}/{driver[1]}"
            loads = len(layout.loads.get(candidate, []))
            lines.append(f"{name:22} {'inverted' if invert else 'true':8} {candidate:36} {source}, {loads} loads")

    for key in CHANGED:
        master, pins = layout.instances[registers[key]]
        data = pins["D"]
        driver = layout.driver[data]
        lines.append(f"data {key:38} {data:36} {driver[0]} {layout.instances[driver[0]][0]}/{driver[1]}")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        pathlib.Path(args.out).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
