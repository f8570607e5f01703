#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys
from fnmatch import fnmatch

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LIB_DIR = os.path.join(PLATFORM, "lib", "NLDM")
SRAM = "fakeregfile_128x64"

# DON'T-USE ADDITIONS
# Each entry is a pattern and the reason it is barred.
EXTRA_DONT_USE = [
    ("DFFHQx4_ASAP7_75t_*", "no scan twin, so scan replacement could not swap it"),
    ("DFFLQ*_ASAP7_75t_*", "falling-edge flops, none intended"),
    ("DFFASRHQN*_ASAP7_75t_*", "asynchronous set and reset, no scan twin"),
    ("DHL*_ASAP7_75t_*", "latches, none intended"),
    ("DLL*_ASAP7_75t_*", "latches, none intended"),
    ("SDFL*_ASAP7_75t_*", "falling-edge scan flops"),
    ("FAx1_ASAP7_75t_*", "slow multi-output adder cell"),
]

# SLVT cap of the leakage budget, as a share of cells (fill, decap and taps not counted); the
# cell report holds the layout to it
SLVT_CAP_PERCENT = 25
# SLVT is kept out of synthesis, so only timing repair can bring it in
SYNTH_ONLY_DONT_USE = [("*_ASAP7_75t_SL", "SLVT is left to repair, under the %d%% cap" % SLVT_CAP_PERCENT)]

# SLVT clock buffers: with LVT the tree's insertion delay was 345 ps on average at SS against
# a 350 ps limit; SLVT took 38 ps off it.
CLOCK_CELLS = ["BUFx4_ASAP7_75t_SL", "BUFx8_ASAP7_75t_SL", "BUFx12_ASAP7_75t_SL"]
HOLD_BUFFERS = ["BUFx2_ASAP7_75t_R", "BUFx2_ASAP7_75t_L"]

# Signal and supply layers
SIGNAL_LAYERS = ("M2", "M7")
CLOCK_LAYERS = ("M4", "M7")
SUPPLY_LAYERS = ("M8", "M9")


def platform_dont_use():
    """The DONT_USE_CELLS patterns that the platform's config.mk sets."""
    patterns = []
    text = open(os.path.join(PLATFORM, "config.mk")).read()
    for match in re.finditer(r"^export DONT_USE_CELLS\s*\+?=\s*(.*)$", text, re.M):
        patterns += match.group(1).split()
    if not patterns:
        sys.exit("tech: no DONT_USE_CELLS in the platform's config.mk")
    return patterns


def kit_cells():
    """Every cell name in the kit's NLDM Liberty files of the three flavours used."""
    cells = set()
    for name in sorted(os.listdir(LIB_DIR)):
        if not name.startswith("asap7sc7p5t_") or not re.search(r"_(L|R|SL)VT_", name):
            continue
        path = os.path.join(LIB_DIR, name)
        opener = gzip.open if name.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cells.add(match.group(1))
    return cells


def matches(pattern, cells):
    return sorted(cell for cell in cells if fnmatch(cell, pattern))


def bus_block(text, name):
    """Start and end offsets of 'bus(name) { ... }' in a Liberty text."""
    match = re.search(r"\n(\s*)bus\s*\(\s*%s\s*\)\s*\{" % re.escape(name), text)
    if not match:
        return None
    depth = 0
    for offset in range(match.end() - 1, len(text)):
        if text[offset] == "{":
            depth += 1
        elif text[offset] == "}":
            depth -= 1
            if depth == 0:
                return match.start(), offset + 1
    sys.exit("tech: unbalanced braces in bus(%s)" % name)


def sram_liberty(out_dir):
    """Copy the SRAM view, adding wmask_in timed like wdata_in where the kit lacks it."""
    text = open(os.path.join(LIB_DIR, SRAM + ".lib")).read()
    lef = open(os.path.join(PLATFORM, "lef", SRAM + ".lef")).read()
    lef_buses = sorted(set(re.findall(r"PIN (\w+)\[\d+\]", lef)))
    lef_pins = sorted(set(re.findall(r"PIN (\w+)\s*$", lef, re.M)) - {"VDD", "VSS"})
    added = []
    if not bus_block(text, "wmask_in"):
        start, end = bus_block(text, "wdata_in")
        mask = text[start:end].replace("bus(wdata_in)", "bus(wmask_in)", 1)
        mask = re.sub(r"\n\s*memory_write\s*\(\)\s*\{[^}]*\}", "", mask)
        text = text[:end] + mask + text[end:]
        added.append("wmask_in")
    for bus in lef_buses:
        if not bus_block(text, bus):
            sys.exit("tech: %s.lib has no bus %s that the LEF has" % (SRAM, bus))
    for pin in lef_pins:
        if not re.search(r"pin\s*\(\s*%s\s*\)" % pin, text):
            sys.exit("tech: %s.lib has no pin %s that the LEF has" % (SRAM, pin))
    path = os.path.join(out_dir, SRAM + ".lib")
    with open(path, "w") as handle:
        handle.write(text)
    return path, added


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    cells = kit_cells()
    base = platform_dont_use()
    dont_use = list(base)
    notes = []
    for pattern, reason in EXTRA_DONT_USE:
        found = matches(pattern, cells)
        if not found:
            sys.exit("tech: don't-use pattern %s matches no kit cell" % pattern)
        dont_use.append(pattern)
        notes.append("%-26s %3d cells  %s" % (pattern, len(found), reason))
    synth_dont_use = dont_use + [pattern for pattern, _ in SYNTH_ONLY_DONT_USE]

    def barred(cell):
        return any(fnmatch(cell, pattern) for pattern in dont_use)

    for cell in CLOCK_CELLS + HOLD_BUFFERS:
        if cell not in cells:
            sys.exit("tech: %s is not in the kit" % cell)
        if barred(cell):
            sys.exit("tech: %s is on the don't-use list" % cell)

    # Tightening only: every platform pattern stays
    if dont_use[: len(base)] != base:
        sys.exit("tech: the platform's don't-use list was changed")

    sram_lib, added = sram_liberty(args.out)

    with open(os.path.join(args.out, "dont_use.txt"), "w") as handle:
        handle.write("\n".join(dont_use) + "\n")
    with open(os.path.join(args.out, "clock_cells.txt"), "w") as handle:
        handle.write("\n".join(CLOCK_CELLS) + "\n")
    with open(os.path.join(args.out, "hold_buffers.txt"), "w") as handle:
        handle.write("\n".join(HOLD_BUFFERS) + "\n")
    with open(os.path.join(args.out, "tech.mk"), "w") as handle:
        handle.write("TECH_DONT_USE = %s\n" % " ".join(dont_use))
        handle.write("TECH_SYNTH_DONT_USE = %s\n" % " ".join(synth_dont_use))
        handle.write("TECH_CLOCK_CELLS = %s\n" % " ".join(CLOCK_CELLS))
        handle.write("TECH_HOLD_BUFFER = %s\n" % HOLD_BUFFERS[0])
        handle.write("TECH_SRAM_LIB = %s\n" % os.path.abspath(sram_lib))
        handle.write("TECH_MIN_ROUTING_LAYER = %s\n" % SIGNAL_LAYERS[0])
        handle.write("TECH_MAX_ROUTING_LAYER = %s\n" % SIGNAL_LAYERS[1])
        handle.write("TECH_MIN_CLK_ROUTING_LAYER = %s\n" % CLOCK_LAYERS[0])
        handle.write("TECH_SLVT_CAP_PERCENT = %d\n" % SLVT_CAP_PERCENT)
    with open(os.path.join(args.out, "tech.rpt"), "w") as handle:
        handle.write("platform don't-use: %s\n" % " ".join(base))
        handle.write("added don't-use:\n  %s\n" % "\n  ".join(notes))
        handle.write("synthesis only: %s\n" % " ".join(p for p, _ in SYNTH_ONLY_DONT_USE))
        handle.write("clock cells: %s\n" % " ".join(CLOCK_CELLS))
        handle.write("hold buffers: %s\n" % " ".join(HOLD_BUFFERS))
        handle.write("SLVT cap: %d%% of cells\n" % SLVT_CAP_PERCENT)
        handle.write("signal layers: %s-%s, supply layers %s-%s\n" % (SIGNAL_LAYERS + SUPPLY_LAYERS))
        handle.write("%s.lib: %s\n" % (SRAM, "added " + " ".join(added) if added else "kit view has every LEF pin"))
    print(open(os.path.join(args.out, "tech.rpt")).read(), end="")


if __name__ == "__main__":
    main()
