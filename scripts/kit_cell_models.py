"""Write one Verilog file with the ASAP7 cell models in the L, SL and R flavours."""
import pathlib
import re
import sys

source = pathlib.Path(sys.argv[1])
target = pathlib.Path(sys.argv[2])

primitives = {}
modules = []
block = re.compile(r"^(primitive|module)\s+(\w+).*?^end(primitive|module)\b", re.S | re.M)
for path in sorted(source.glob("asap7sc7p5t_*_RVT_TT_*.v")):
    for match in block.finditer(path.read_text()):
        kind, name = match.group(1), match.group(2)
        if kind == "primitive":
            primitives.setdefault(name, match.group(0))
        else:
            modules.append(match.group(0))
if not modules:
    sys.exit(f"no cell models found in {source}")

with target.open("w") as out:
    out.write("`timescale 1ns/1ps\n")
    for text in primitives.values():
        out.write(text + "\n")
    for flavour in ("R", "L", "SL"):
        for text in modules:
            out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text) + "\n")
