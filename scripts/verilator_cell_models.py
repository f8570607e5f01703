# Usage: python3 scripts/verilator_cell_models.py KIT_CELLS.v NETLIST.v OUTPUT.v
import re
import sys

kit_file, netlist_file, target = sys.argv[1:]
kit = open(kit_file).read()

# CELLS IN THE NETLIST
modules = {match.group(1): match.group(0)
           for match in re.finditer(r"^module\s+(\w+).*?^endmodule\b", kit, re.S | re.M)}
used = set()
with open(netlist_file) as netlist:
    for line in netlist:
        fields = line.split(None, 1)
        if fields and fields[0] in modules:
            used.add(fields[0])
if not used:
    sys.exit(f"no kit cells found in {netlist_file}")

# STATE ELEMENTS
# With the kit's table primitives and the 10 ps clock-to-output of the Icarus models, the bench
# took Verilator 15 minutes to build. Flops and latches become processes here, and flops load by
# non-blocking assignment, so a flop behind a deeper clock branch still samples the old value
# without a delay.
def state(kind, ports):
    q, _, clock, data, *controls = ports
    held = f"{q}_state"
    if kind == "altos_dff":
        body = f"always @(posedge {clock}) {held} <= {data};"
    elif kind == "altos_dff_sr_0":
        set_pin, reset_pin = controls[:2]
        body = (f"always @(posedge {clock} or posedge {set_pin} or posedge {reset_pin})\n"
                f"\t\tif ({reset_pin}) {held} <= 1'b0;\n"
                f"\t\telse if ({set_pin}) {held} <= 1'b1;\n"
                f"\t\telse {held} <= {data};")
    elif kind == "altos_latch":
        body = f"always_latch if ({clock}) {held} = {data};"
    else:
        return None
    return [f"reg {held};", body, f"assign {q} = {held};"]


# MODELS
# Only the function section of each model is kept. The timing checks drive the delayed_ copies
# of the inputs, so the function reads the inputs themselves.
gates = ("and", "or", "not", "buf", "nand", "nor", "xor", "xnor")
with open(target, "w") as out:
    out.write("// verilator tracing_off\n`timescale 1ns/1ps\n")
    for name in sorted(used):
        lines = modules[name].splitlines()
        header, body = [], []
        section = "ports"
        for line in lines[1:]:
            text = re.sub(r"\bdelayed_(\w+)", r"\1", line.strip())
            if text == "// Function":
                section = "function"
            elif text == "// Timing":
                break
            elif not text or text == "reg notifier;" or text == "endmodule":
                continue
            elif section == "ports":
                if text.startswith(("input", "output")):
                    header.append(text)
            elif text.startswith("wire"):
                body.append(text)
            elif text.split(" (")[0] in gates:
                body.append(text)
            else:
                match = re.fullmatch(r"(altos_\w+) \((.*)\);", text)
                if not match:
                    sys.exit(f"{name}: cannot model '{text}'")
                if match.group(1).endswith("_err"):
                    continue
                process = state(match.group(1), [port.strip() for port in match.group(2).split(",")])
                if process is None:
                    sys.exit(f"{name}: no model for {match.group(1)}")
                body.extend(process)
        out.write(lines[0] + "\n")
        for text in header + body:
            out.write(f"\t{text}\n")
        out.write("endmodule\n")
