# Sutton-RLX

Sutton-RLX is the min-distance relaxation tile of a graph analytics accelerator. It owns 2,048
vertices, takes up to eight distance updates a cycle on its west edge, keeps the lowest
distance of each vertex in eight 128x64 two-port SRAMs, and at every round barrier streams the
vertices whose distance fell on four frontier lanes on its east edge. It is built in ASAP7 for a
1.0 GHz core clock with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed layout of release 1.0: ingress blue, crossbar red, merge orange, banks green, bitmap violet, scanner magenta, SRAMs light blue](runs/route-3.png)

**Status: release 1.0 (1.0 GHz), release 1.1 (the 1.1 GHz grade `sutton_rlx_1100`), release
1.2 (the low-power derivative `sutton_rlx_lp`, 76.78 mW on the workload against 98.70 mW) and
release 1.3 (stepping B0 `sutton_rlx_b0`, saturating event counters patched into release 1.0's
layout by an ECO) and release 1.4 (stepping B1 `sutton_rlx_b1`, CLEAR keeping its edge's events,
made from B0's spare cells by metal only), each signed off by the `signoff` command; one own
target open in each, the RC fit's spread.** Release 1.0 is the layout of flow variant
`eco` (route-3 with its ECO, built by the flow of commit af9f4aa from the RTL with the
three-entry pending buffer). It gave `SIGNOFF PASS` in whole sign-off run 9 (29 checks passed,
figures recorded) and in the release run (30 checks, the record compared), with version 1.6d of
the command. The checks cover setup and hold in both modes at every corner, slew, clock slew
and port skew, static IR drop, gate-level simulation, equivalence, crossings, routing, DRC and
LVS, and the ten faults of the project's own checks (runs/signoff-3.rst). The DRC deck ran on 58
of the die's 289 windows, as the command samples them. Of the project's own checks, all pass
except the RC fit, which misses its spread target (below, and in `signoff/pending`).

The 1.1 GHz grade runs the same RTL, synthesized netlist, floorplan, SRAMs, clock gating and
scan at a 909 ps core clock, built by `make GRADE=1100` into flow variants of its own. The
low-power derivative gates each SRAM's read and write clocks per access, from RTL and a flow
variant of its own (`make GRADE=lp`). Stepping B0 is release 1.0's routed layout with its
register block changed by a functional ECO and spare cells added (`make GRADE=b0`). Stepping B1
is B0's layout changed in metal only, from B0's spare cells (`make GRADE=b1`). Their sections
below give their verdicts, figures and open items; the figures of release 1.3 come from B0's
sign-off run 2 at ac03e00's flow and were made again by the clean-clone rebuild of a3d887a, and
those of release 1.4 from B1's sign-off run 2 at dcdf018's flow and were made again by the
clean-clone rebuild of de0f6b8.

The RTL is frozen with a three-entry pending buffer (design review row B1). Its synthesis gives
59,930 cells: 7,745 um2 of standard cells and 2,202 um2 of SRAM (runs/synth-1.rst, and the
specification's Size section for the count by unit and why it is above the 50,000 estimate).
The 157.464 x 155.52 um core was sized at RTL freeze and is kept; the final layout fills 44.9%
of it.

## Targets and results

Figures from route-3 with its ECO (runs/flow-route-3.rst), whole sign-off run 9
(runs/signoff-3.rst) and the own checks on the same layout, unless the row names another run.
The bench figures are from the `bench` group of sign-off run 9.

| Target | Limit | Result | Run |
|---|---|---|---|
| Sustained updates per cycle (uniform random) | at least 4.5 | 4.978 | bench `workload`, sign-off run 9 |
| Peak updates per cycle | at least 8.0 | 8.0 | bench `peak`, sign-off run 9 |
| Ingress to SRAM write, no contention | at most 10 cycles | 8 | bench `latency`, sign-off run 9 |
| Setup at SS, 5% OCV, 30 ps uncertainty | no violation | +10.5 ps in sign-off and in the flow (grant loop) | route-3 ECO, sign-off run 9 |
| Hold at FF | no violation | +6.1 ps in sign-off, +6.7 ps in the flow | route-3 ECO, sign-off run 9 |
| Slew and capacitance | within Liberty's limits | 0 pins over | route-3 ECO, sign-off run 9 |
| Skew, insertion delay over every `clk` sink | 80 ps, 350 ps | 49.7 ps, 309.0 ps | route-3 ECO, `make check-clock` |
| SLVT share of cells | at most 25% | 1.01% | route-3 ECO, `make check-cells` |
| Static IR drop per rail | at most 3% | VDD 1.28%, VSS 1.34% | route-3 ECO, sign-off run 9 |
| Idle standard-cell power | at most 15% of full load | 2.88% (0.829 of 28.777 mW) | route-3 ECO, `make idle-power` |
| Scan shift through every chain | 16 chains, 15 on `clk` | pass, each as stitched, longest 672 flops | route-3 ECO, `make scan-shift` |
| Utilization | 47% at the first synthesis | 44.9% of the frozen core after the ECO | route-3 ECO, `make check-cells` |
| Cells | about 50,000 | 59,930 synthesized, 60,486 routed | runs/synth-1.rst, route-3 ECO |
| Mutants caught | 85% and 70% | 28 of 30, 20 of 20 | sign-off run 9 |
| RTL coverage | 90% | 99.79% lines, 99.52% branches | sign-off run 9, also in `make ci` |
| RC fit for pre-route estimation | mean within 5%, 90% of nets within 15% | mean +3.04%, 72.2% of 5,446 nets within 15% (spread missed) | route-3 ECO, `make rc-fit` |
| Setup margin table, post-CTS against signed-off | within the table's margin | at most 34.9 ps above signed-off (margin 35 ps) | route-3 ECO, `make margin-table` |

The runs and their records are in `runs/`, and the recorded sign-off figures in
`runs/signoff.csv`.

## Release 1.0

Release 1.0 is the layout above: route-3 with its ECO, built by `make signoff` from the RTL,
constraints and flow of commit af9f4aa, which later commits leave unchanged. Verdict: `SIGNOFF
PASS` in sign-off run 9. `signoff run signoff/sutton_rlx.toml --release` on this layout printed
`SIGNOFF PASS sutton_rlx: 30 passed; not applicable: frozen, antenna, rebuilt, levels`, with the
record compared (runs/signoff-3.rst). The RC fit's spread, the one open item, is the project's
own check and not one of the command's. The release run from a clean clone of commit db5c237
is runs/rebuild-2.rst: `make signoff` (86 minutes) and `make views` (8 minutes) rebuilt the
same layout and views, with the same `SIGNOFF PASS` and own-check figures. A clean clone of db5c237 passed `.ci/run` (rc 0) in 11 minutes, with
CI=true and an empty HOME.

Closed: every sign-off check; the three-entry pending buffer; the fitted RC table in the flow;
the margin table derived from this flow; the hand-off views and set-up (`make views`,
doc/integration.rst).

Open: the RC fit's spread (72.2% of nets within 15%, target 90% within 15%); the DRC deck's sampling
(58 of 289 windows); the SRAM's typical-only timing view; two surviving mutants that no check
can see (specification, Verification); the Liberty views' missing derates, whose share the chip
must add as margin at the inputs (Open, below).

After the release, `make views` also writes the worst port slack of each group with and without
the SDC's derates (`scripts/port_derates.tcl`), and the ECO's extraction check was seen to stop
the stage on a bad input (runs/check-faults.rst). Neither changes the layout, its views or the
figures above. The derate figures come from `make views` on the release layout, run at commit
846250a, which added `scripts/port_derates.tcl`.

Rebuild from a clean clone:

```
git clone <repository> sutton-rlx && cd sutton-rlx
make signoff                         # flow, ECO, whole sign-off run and own checks
make views                           # hand-off views and set-up into build/views/
```

## Speed grade of 1.1 GHz (sutton_rlx_1100)

The grade closes the released design at 909 ps for the next HBM3E channel grade (specification,
Speed grade of 1.1 GHz; design review rows G1 to G4). Every core-clock port budget keeps its
share of the period, the crossing bound is 909 ps in both modes, and each SRAM is taken at
5.5 mW. Its flow differs from the release's in three settings (`flow/config_1100.mk`): the
flow's `repair_design` keeps a 20% slew and capacitance margin, placement repair works to 85 ps
and post-tree repair to 35 ps of setup margin (release 1.0's margin table), and the lane clock
gates' branches are balanced after the tree. The ECO stage is the release's.

**Verdict: `SIGNOFF PASS sutton_rlx_1100: 29 passed`** in the grade's whole sign-off run 1 of the
layout of flow variant `eco_1100`, built at commit 401f5fb with the settings of commit 0198ff2
(runs/grade-1100.rst). Of the own checks, all pass except the RC fit's spread, as on release
1.0. The figures below are from that run and from `make GRADE=1100 checks` on the same layout.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps uncertainty | no violation | +32.6 ps (grant loop), +149.9 ps at TT, +207.4 ps at FF | grade sign-off run 1 |
| Hold | no violation | +5.7 ps at FF, +24.8 ps at SS | grade sign-off run 1 |
| Slew and capacitance | within Liberty's limits | 0 pins over; the flow's own repair left none for the ECO | grade sign-off run 1, route-1100 |
| Port budgets | 40%, 45%, 50% of 909 ps | met at every corner; least setup room `front_ready` 95.9 ps at SS | `make GRADE=1100 views`, doc/integration.rst |
| Skew, insertion delay over every `clk` sink | 80 ps, 350 ps | 54.7 ps, 309.3 ps | `make GRADE=1100 check-clock` |
| SLVT share of cells | at most 25% | 1.20% of 60,565 cells | `make GRADE=1100 check-cells` |
| Static IR drop per rail, 5.5 mW SRAMs | at most 3% | VDD 1.40%, VSS 1.46% | grade sign-off run 1 |
| Idle standard-cell power at 909 ps | at most 15% of full load | 2.80% (0.886 of 31.683 mW) | `make GRADE=1100 idle-power` |
| Scan shift through every chain | 16 chains | pass, longest 672 flops | `make GRADE=1100 scan-shift` |
| Four-state reset | no X after reset | pass (RTL and netlist) | `make GRADE=1100 xcheck xcheck-netlist` |
| Margin table of this flow | within its margin | 73.4 ps against 75 ps (table 105 and 75 ps) | `make GRADE=1100 margin-table` |
| RC fit | mean within 5%, 90% of nets within 15% | mean +2.79%, 71.3% of 5,444 nets (spread missed, as on release 1.0) | `make GRADE=1100 rc-fit` |
| Bench, mutants, coverage | as release 1.0 | 4.949 and 8.0 updates a cycle, 8 cycles; mutants 27 of 30 and 20 of 20 in grade sign-off run 1, 28 of 30 with the `hazards` case added after it (runs/b0-1.rst); 99.79% lines, 99.52% branches | grade sign-off run 1 |
| Leakage of the standard cells, SS and TT | reported beside release 1.0 | 537.0 and 60.32 uW (release 1.0: 528.4 and 59.04 uW) | `scripts/leakage.tcl`, runs/grade-1100.rst |
| Standard-cell power on the workload (TT) | reported beside release 1.0 | 31.683 mW at 909 ps (release 1.0: 28.777 mW at 1.0 ns) | `make GRADE=1100 idle-power` |

The grade's trials, its routed run and ECO, and the table against release 1.0 (setup and hold at
each corner with the worst paths, SLVT, leakage, power, hold buffers, cells, skew, IR, RC fit and
margin table) are in runs/grade-1100.rst; its picture is runs/route-1100.png.

Open in the grade: the RC fit's spread, as on release 1.0; the items of release 1.0 below
that the grade shares (DRC sampling, the SRAM's typical view, the views' missing derates).
Mutant 13 of the command's draw, which survived the grade's run 1 at 909 ps, is caught by the
`hazards` case added with stepping B0 (runs/b0-1.rst).

## Release 1.1

Release 1.1 is the grade's layout above: route-1100 with its ECO (flow variant `eco_1100`), built
by `make GRADE=1100 signoff` from the RTL and constraints of release 1.0 and the flow of commit
0198ff2. `signoff run signoff/sutton_rlx_1100.toml --release` on it printed `SIGNOFF PASS
sutton_rlx_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels`, with the record
compared (runs/release-1.1.rst). The RC fit's spread and mutant 13 of the grade's draw, both in
`signoff/pending`, are the open items; neither is one of the command's failing checks.
Release 1.0 keeps building as released: every file that its layout build reads is unchanged
since db5c237 but the Makefile, which prints the same commands for every stage of it, and
`make eco` rebuilt it in this session to the released figures (runs/grade-1100.rst).

A clean clone of the release commit ac35ad4 rebuilt the grade (runs/rebuild-3.rst):
`make GRADE=1100 signoff` took 92.5 minutes (exit status 2 from the RC fit) and gave the same
final database and netlist byte for byte, `SIGNOFF PASS` with the record compared, and the own-check
figures above; `make GRADE=1100 views` took 9.2 minutes and gave the same views. A clean clone
of ac35ad4 passed `.ci/run` (rc 0) in 651 s, with CI=true and an empty HOME.

## Low-power derivative (sutton_rlx_lp)

The derivative is release 1.0 at 1.0 GHz with each SRAM's read and write clocks gated per access
(specification, Low-power derivative; design review rows L1 to L4). Release 1.0 spends 35.28 mW
of its 98.70 mW on the workload in the SRAM clock pins, which toggle on every cycle that the
bank's root gate is open, while a bank reads on 53.5% of the cycles and writes on 11.2%
(runs/lp-measure.rst, `make power-split`). Each SRAM wrapper now has a read gate, open on every
valid update into the bank or drain read, and a write gate, open on every write, both with
their test enable on `scan_en`. The RTL is in `rtl_lp/`, the released files with a patch, and
the flow variant in `flow/lp/`: the SRAM gates are fixed beside their macros' clock pins, held
off the tree and hung on their bank's subtree 10 ps before the median register arrival. Nothing
of releases 1.0 and 1.1 changes. No register group is gated: the measured candidates gain 0.24
to 1.81 mW each (runs/lp-measure.rst), and they are open below.

**Verdict: `SIGNOFF PASS sutton_rlx_lp: 29 passed`** in the derivative's whole sign-off run 1
(runs/lp-1.rst, figures recorded), on the layout of flow variant `eco_lp` built from the RTL and
flow of commit 0fa3785. Of the own
checks, all pass except the RC fit's spread, as on both releases. The figures below are from that
run and from `make GRADE=lp checks` on the same layout.

| Target | Limit | Result | Run |
|---|---|---|---|
| Power on the workload at TT, 5 mW per SRAM added | at most 85.0 mW | 76.78 mW (release 1.0: 98.70 mW) | sign-off, runs/lp-1.rst |
| SRAM clock pins on the workload | reported beside release 1.0 | `rclk` 11.56 mW, `wclk` 2.41 mW (release 1.0: 17.64 mW each) | `make tree-power` with the sign-off SPEF, runs/lp-1.rst |
| Setup at SS, 5% OCV, 30 ps uncertainty | no violation | +3.1 ps (grant loop), +149.0 ps at TT, +220.0 ps at FF | sign-off |
| Hold | no violation | +6.2 ps at FF, +15.7 ps at SS | sign-off |
| SRAM gate enables at SS | before the gate's setup | +228.9 ps worst (write gate of bank 4) | runs/lp-1.rst |
| Slew and capacitance | within Liberty's limits | 0 pins over | sign-off |
| Skew, insertion delay over every `clk` sink | 80 ps, 350 ps | 42.8 ps, 302.6 ps; 16 of 16 SRAM clock pins behind a gate of their own | `make GRADE=lp check-clock` |
| SLVT share of cells | at most 25% | 1.02% of 60,530 cells | `make GRADE=lp check-cells` |
| Static IR drop per rail | at most 3% | VDD 0.93%, VSS 0.97% | sign-off |
| Idle standard-cell power | at most 15% of full load | 2.98% (0.849 of 28.484 mW) | `make GRADE=lp idle-power` |
| Scan shift through every chain | 16 chains | pass, longest 672 flops | `make GRADE=lp scan-shift` |
| Four-state reset | no X after reset | pass (RTL and netlist) | `make GRADE=lp xcheck xcheck-netlist` |
| Same function as release 1.0 | qualified port traces equal | 12 runs, 378,110 cycles, 5,159,974 values equal | `make trace-compare` |
| Bench, mutants, coverage | as release 1.0 | 4.978 and 8.0 updates a cycle, 8 cycles; mutants 28 of 30 and 20 of 20; 99.79% lines, 99.06% branches | sign-off |
| Margin table of this flow | within its margin | 35.7 ps against 40 ps (table 120 and 40 ps) | `make GRADE=lp margin-table` |
| RC fit | mean within 5%, 90% of nets within 15% | mean +3.19%, 71.9% of 5,384 nets (spread missed, as on both releases) | `make GRADE=lp rc-fit` |
| Leakage of the standard cells, SS and TT | reported beside release 1.0 | 527.9 and 59.18 uW (release 1.0: 528.4 and 59.04 uW) | `scripts/leakage.tcl`, runs/lp-1.rst |

The trees, the routed run and its ECO, and the table against release 1.0 are in runs/lp-1.rst;
its picture is runs/route-lp.png.

Open in the derivative: the RC fit's spread, as on both releases; the register-group gates that
the measurement favours and this release leaves out; the items of release 1.0 below that the
derivative shares.

## Release 1.2

Release 1.2 is the derivative's layout above: flow variant `eco_lp`, built by `make GRADE=lp
signoff` from the RTL, constraints and flow of commit 0fa3785, which later commits leave
unchanged. Its verdict is that of the derivative's sign-off run 1. `signoff run
signoff/sutton_rlx_lp.toml --release` on it printed `SIGNOFF PASS sutton_rlx_lp: 30 passed; not
applicable: frozen, antenna, rebuilt, levels`, with the record compared (runs/release-1.2.rst).
A clean clone of the release commit 038a5f1 rebuilt it (runs/release-1.2.rst): `make GRADE=lp
signoff` took 101.5 minutes (exit status 2 from the RC fit) and gave the same final database and
netlist byte for byte, `SIGNOFF PASS` with the record compared, and the own-check figures above;
`make GRADE=lp views` took 9.7 minutes and gave the same views. A clean clone of 038a5f1 passed
`.ci/run` (rc 0) in 945 s, with CI=true and an empty HOME. Releases 1.0 and 1.1 keep building as released, since the derivative
only adds files of its own and options to the Makefile (design review row L4).

## Stepping B0 (sutton_rlx_b0)

Stepping B0 makes MISROUTED_COUNT and DROPPED_COUNT saturate at 0xFFFFFFFF, adds STATUS bit 9
(either counter saturated) and reads ID 0x524C5802 (specification, Stepping B0; design review rows
E1 to E5). It is built as an ECO on release 1.0's final database, not by a new place and route.
`make GRADE=b0 eco` synthesizes B0's RTL with the release's settings, proves which register
inputs changed (`flow/b0/eco_cones.py`: the 64 counter bits and read data bits 0, 1 and 9),
and patches them into release 1.0's layout with spare-cell groups (`flow/b0/eco_patch.tcl`).
The patch removes 115 cells, adds 207, reuses 147 boundary nets and moves no start cell. The
stage then adds 616 spare cells in 56 groups.

**Verdict: `SIGNOFF PASS sutton_rlx_b0: 31 passed; not applicable: antenna, rebuilt,
levels`** in B0's whole sign-off run 2, with `[frozen]` against release 1.0's final database (runs/b0-1.rst, picture runs/route-b0.png). Figures from that run
and from `make GRADE=b0 -k checks` on the same layout, at commit ac03e00's flow:

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup at SS | no violation | +10.1 ps, grant loop (release 1.0 +10.5) | B0 sign-off run 2 |
| Hold at FF | no violation | +6.0 ps, `upd_vertex[251]` (release 1.0 +6.1) | B0 sign-off run 2 |
| Changed cones, setup SS / hold FF | no violation | +209.7 / +32.8 ps | `make GRADE=b0 cone-slack` |
| Frozen: ports, pins, pin order, outline, clock tree, placement | unchanged | passed; 824 cells added, 115 removed, 0 resized, 0 moved, 715 nets rerouted | B0 sign-off run 2 |
| Skew, insertion delay | 80 ps, 350 ps | 48.5 ps, 310.6 ps | `make GRADE=b0 check-clock` |
| SLVT share | at most 25% | 0.99% of 61,195 cells | `make GRADE=b0 check-cells` |
| Idle standard-cell power | at most 15% | 2.89% | `make GRADE=b0 idle-power` |
| IR drop | at most 3% | 1.34% | B0 sign-off run 2 |
| Scan shift | the same chains | 16 chains, longest 672 | `make GRADE=b0 scan-shift` |
| Margin table | within 35 ps | 34.9 ps | `make GRADE=b0 margin-table` |
| Power on the workload | reported | 98.708 mW (release 1.0 98.704) | B0 sign-off run 2 |
| Bench | 4.5, 8, 10 | 4.978, 8, 8 | B0 sign-off run 2 |
| Mutants, coverage | 85% and 70%, 90% | 28 of 30, 20 of 20; 99.79% lines, 98.59% branches | B0 sign-off run 2 |
| Saturation unit bench | every mutant caught | pass; 10 of 10 mutants caught | `make regs-unit`, `make regs-unit-mutants` |
| Spare cells | about 1% | 616 cells (1.02%), worst distance to a spare 29.6 um | `make GRADE=b0 spare-inventory` |
| RC fit spread | 90% within 15% | 72.1% (missed, as on release 1.0) | `make GRADE=b0 rc-fit` |

Open in B0: the RC fit's spread, as on release 1.0; the shared items of release 1.0 (DRC
sampling, the SRAM's typical view, the views' missing derates). `make GRADE=b0 views` builds the
same set of views as release 1.0 into `build/views_b0/`.

## Release 1.3

Release 1.3 is stepping B0's layout above: flow variant `eco_b0`, built by `make GRADE=b0
signoff` from release 1.0's final database, B0's RTL and the ECO stage of `flow/b0/` of commit
ac03e00, which later commits leave unchanged. Its verdict is that of B0's sign-off run 2. The
release commit is a3d887a. `signoff run signoff/sutton_rlx_b0.toml --release` on B0's layout
printed `SIGNOFF PASS sutton_rlx_b0: 31 passed; not applicable: antenna, rebuilt, levels`, with
the record compared and `[frozen]` at the figures of run 2 (runs/release-1.3.rst). A clean
clone of a3d887a rebuilt it (runs/release-1.3.rst): `make GRADE=b0 signoff` took 133.2 minutes
(exit status 2 from the RC fit), with release 1.0's flow and ECO inside it, and gave release
1.0's databases stage by stage and B0's final database and netlist byte for byte, `SIGNOFF PASS`
with the record compared, the same frozen figures and the own-check figures above; `make
GRADE=b0 views` took 13.0 minutes and gave the same views. A clean clone of a3d887a passed
`.ci/run` (rc 0) in 1,053 s, with CI=true and an empty HOME.

B0's views beside release 1.0's (runs/release-1.3.rst): the LEF and the scan chain list are the
same byte for byte, the SDC views differ only in the register named as reference pin, and each
figure of the port table moves by 7.7 ps at most; `upd_vertex[250]`, behind B0's one new hold
buffer, needs 28.3 ps more setup at SS in the Liberty view.

Releases 1.0, 1.1 and 1.2 keep building as released (runs/release-1.3.rst): every file that
their layout builds read is unchanged since their release commits db5c237, ac35ad4 and 038a5f1,
but the Makefile, which prints the same commands for every stage of each (`make -n -B`). B0 only
adds files of its own (`rtl_b0/`, `flow/b0/`, `design_b0.json`, `signoff/sutton_rlx_b0*.toml`)
and branches of the Makefile.

## Stepping B1 (sutton_rlx_b1)

Stepping B1 makes CONTROL.CLEAR keep the events of its own edge: MISROUTED_COUNT and
DROPPED_COUNT load that edge's sum (0 to 8) and STATUS bits 4 to 7 that edge's events, where B0
loads 0. ID reads 0x524C5803 (specification, Stepping B1; design review rows F1 to F3). It is a
metal-only change of B0's final layout: `make GRADE=b1 eco` synthesizes B1's RTL with the
release's settings, `flow/b1/eco_map.py` puts the 30 gates of the ECO netlist
`flow/b1/clear_keeps_events.eco` on B0's nearest free spare cells, and the stage
`flow/b1/eco_stage.tcl` connects them, bypasses B0's hold buffer on `upd_vertex[250]`, proves the
patched netlist against B1's synthesis, routes the 81 changed nets and extracts. No cell is
added, removed, resized or moved.

**Verdict: `SIGNOFF PASS sutton_rlx_b1: 30 passed; not applicable: antenna, rebuilt, levels, record`** in B1's whole sign-off run 2, with `[frozen]` against B0's final
database (runs/b1-1.rst, picture runs/route-b1.png). Figures from that run and from `make
GRADE=b1 -k checks` on the same layout, flow of commit dcdf018:

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup at SS | no violation | +10.1 ps, grant loop (B0 +10.1, release 1.0 +10.5) | B1 sign-off run 2 |
| Hold at FF | no violation | +6.1 ps, `upd_vertex[250]` without its hold buffer (B0 +6.0, release 1.0 +6.1) | B1 sign-off run 2 |
| Changed data pins, setup SS / hold FF | no violation | +172.7 / +40.1 ps over the 13 pins | `make GRADE=b1 cone-slack` |
| Frozen: ports, pins, pin order, outline, clock tree, base layers, M8, V8, M9 | unchanged | passed; 0 cells added, 0 removed, 0 resized, 0 moved, 84 nets rerouted (81 in the patch) | B1 sign-off run 2 |
| Equivalence with B1's synthesis, RTL check with B1's RTL | pass | pass | B1 sign-off run 2 |
| Skew, insertion delay | 80 ps, 350 ps | 48.4 ps, 309.2 ps | `make GRADE=b1 check-clock` |
| SLVT share | at most 25% | 0.99% of 61,195 cells | `make GRADE=b1 check-cells` |
| Idle standard-cell power | at most 15% | 2.89% | `make GRADE=b1 idle-power` |
| IR drop | at most 3% | 1.34% | B1 sign-off run 2 |
| Scan shift | the same chains | 16 chains, longest 672 | `make GRADE=b1 scan-shift` |
| Four-state reset | pass | pass | `make GRADE=b1 xcheck` |
| Margin table | within 35 ps | 34.9 ps | `make GRADE=b1 margin-table` |
| Power on the workload | reported | 98.708 mW (B0 98.708) | B1 sign-off run 2 |
| Bench | 4.5, 8, 10 | 4.978, 8, 8 | B1 sign-off run 2 |
| Mutants, coverage | 85% and 70%, 90% | 28 of 30, 20 of 20; 99.79% lines, 98.60% branches | B1 sign-off run 2 |
| CLEAR unit bench | every mutant caught | pass; 22 of 22 mutants caught | `make regs-unit-b1`, `make regs-unit-b1-mutants` |
| Spares | the used ones as listed | 30 used, B0's hold buffer freed, 587 left (0.97%) | `make GRADE=b1 spare-inventory` |
| Masks | metal only, M8 and up unchanged | M1 to M7 and V1 to V6; no placed cell or cell definition changed | `make GRADE=b1 b1-layers` |
| RC fit spread | 90% within 15% | 71.9% (missed, as on releases 1.0 to 1.3) | `make GRADE=b1 rc-fit` |

Open in B1: the RC fit's spread, as on releases 1.0 to 1.3, and the shared items of release 1.0
(DRC sampling, the SRAM's typical view, the views' missing derates). `make GRADE=b1 views` builds
the same set of views into `build/views_b1/`: the LEF equals B0's and release 1.0's, and
`upd_vertex[250]`'s figures are back to release 1.0's (doc/integration.rst).

## Release 1.4

Release 1.4 is stepping B1's layout above: flow variant `eco_b1`, built by `make GRADE=b1
signoff` from B0's final database (release 1.3, which it builds first), B1's RTL and the stage
of `flow/b1/` of commit dcdf018. Its verdict is that of B1's sign-off run 2. The release commit
is de0f6b8. `signoff run signoff/sutton_rlx_b1.toml --release` on B1's layout printed `SIGNOFF
PASS sutton_rlx_b1: 31 passed; not applicable: antenna, rebuilt, levels`, with the record of 18
items compared and `[frozen]` at the figures of run 2 (runs/release-1.4.rst). A clean clone of
de0f6b8 rebuilt it on a new machine (runs/release-1.4.rst): `make GRADE=b1 signoff` took 154.2
minutes (exit status 2 from the RC fit), with release 1.0's flow and ECO and B0's ECO inside it,
and gave release 1.0's databases stage by stage and B0's and B1's final databases and netlists
byte for byte, `SIGNOFF PASS` with the record compared, the same frozen figures and the
own-check figures above; `make GRADE=b1 views` took 11.4 minutes. Its LEF, scan chain list and
view SDC equal B0's and release 1.0's byte for byte, and `upd_vertex[250]`'s Liberty figures are
within 0.06 ps of release 1.0's. A clean clone of de0f6b8 passed `.ci/run` (rc 0) in 1,071 s,
with CI=true and an empty HOME.

Releases 1.0 to 1.3 keep building as released: every file that their layout builds read has an
empty `git diff` since their release commits, and `make -n -B` prints the same commands for
every stage of each, at a3d887a, at dcdf018 and at de0f6b8 (runs/release-1.4.rst). B1 only adds
files of its own (`rtl_b1/`, `flow/b1/`, `design_b1.json`, `signoff/sutton_rlx_b1*.toml`) and
branches of the Makefile.

## Using it

| Command | What it does |
|---|---|
| `make ci` | The test command: the grade's SDC check, the derivative's source check and trace comparison, the steppings' source checks and the register block's unit bench for B0 and B1 with their mutants, `signoff` on the sources (lock, design, bench, mutants, coverage), the flow through placement, `signoff --early` on the placed database, and the floorplan and scan check |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | Flow stages into `build/flow/` |
| `make eco` | Slew, capacitance, setup and hold repair on the routed database, routed again and extracted, final report and GDS in flow variant `eco` (the signed-off layout) |
| `make signoff` | The flow to GDS and the ECO, then the whole `signoff` run and the own checks |
| `make views` | GDS, LEF, Liberty at the slow and fast corners (each in a session of its own), netlist, SPEF, SDC of each mode, the scan chains, the port figures and the port slack with and without the derates into `build/views/`, with the technology set-up, the RC table and its correlation on the layout, and the margin table and its check in `build/views/setup/` (doc/integration.rst) |
| `make rc-fit`, `make rc-table` | The RC fit of `flow/layer_rc.tcl` on the final layout with a refit beside it; `rc-table` writes the refit over `flow/layer_rc.tcl`, after which every stage runs again |
| `make checks` | The project's own checks: four-state reset, cells and SLVT, clock skew and insertion, scan shift, idle power, RC fit, margin table |
| `make model` | The two Murphi models (needs Debian's `rumur`; outside CI) |
| `make GRADE=1100 ...` | The same targets for the 1.1 GHz grade: `signoff`, `views` (into `build/views_1100/`), `checks` and the stages run the grade's flow variants `base_1100` and `eco_1100` from the release's synthesis, with `constraints/*_1100.sdc`, `flow/config_1100.mk` and `signoff/sutton_rlx_1100.toml` |
| `make grade-sdc` | Checks that the grade's SDC of each mode equals what `constraints/grade.py` writes from the release's (part of `make ci`) |
| `make GRADE=lp ...` | The same targets for the low-power derivative: its own synthesis of `design_lp.json`'s RTL and the flow variants `base_lp` and `eco_lp` (`flow/lp/`), with `constraints/*_lp.sdc` and `signoff/sutton_rlx_lp.toml`; `views` into `build/views_lp/`; `checks` adds `lp-sources` and `trace-compare` |
| `make lp-sources`, `make lp-rtl` | Checks that the derivative's copies of released RTL files equal the released files with `rtl_lp/*.patch` applied, and its SDC of each mode the release's (part of `make ci`); `lp-rtl` writes the copies again |
| `make trace-compare` | Runs the bench's twelve runs on the derivative and on release 1.0 and compares the port traces where the data is qualified (part of `make ci`) |
| `make GRADE=b0 ...`, `make GRADE=b1 ...` | The same targets for the steppings: B0's ECO on release 1.0's final database (`flow/b0/`), B1's metal-only change on B0's (`flow/b1/`: `b1-patch` maps the ECO netlist, `b1-terms` lists the nets it names, `b1-layers` compares the GDS layer by layer, `b1-picture` draws the used spares and changed nets); `checks` adds the register block's unit bench, the spare inventory and the changed pins' slack |
| `make b0-sources`, `make b1-sources` | Check that the steppings' register blocks equal the released file with `rtl_b0/*.patch`, and B0's with `rtl_b1/*.patch` (part of `make ci`) |
| `make power-split`, `make tree-power` | Release 1.0's sign-off power by SRAM pin and unit, with each bank's accesses; the workload's power on a post-tree database (`TREE_DB`) |

`make signoff` exits with status 2 at every level (`GRADE` empty, `1100`, `lp`, `b0` and `b1`), from the RC fit, whose spread target is open. The release
run from a clean clone of db5c237 is recorded in runs/rebuild-2.rst. An earlier clean-clone rebuild, of
route-2 at commit 3be0dda, is runs/rebuild-1.rst.

`.ci/run` installs what it can and runs `make ci`.

The tools the project needs are on the machine's path: OpenROAD-flow-scripts in `$FLOW_HOME`
with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy (for
`scripts/rc_fit`), and the `signoff` command, which is the project's sign-off. Only a
`SIGNOFF PASS` from it counts as signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `sutton_rlx` |
| `rtl_lp/` | The low-power derivative's SRAM wrapper, and its copies of the bank and top written from the released files and a patch |
| `rtl_b0/` | Stepping B0's register block, written from the released file and a patch |
| `rtl_b1/` | Stepping B1's register block, written from B0's and a patch |
| `tb/` | Top-level testbench, SRAM model, the register block's unit testbench for B0 and B1 |
| `model/` | Transaction-level reference model, Murphi models |
| `constraints/` | `func.sdc` and `shift.sdc`; the grade's `func_1100.sdc` and `shift_1100.sdc`, written from them by `grade.py`; the derivative's `func_lp.sdc` and `shift_lp.sdc` |
| `flow/` | ORFS configuration, technology set-up and Tcl hooks; the derivative's variant in `flow/lp/`; B0's synthesis settings, change finder, ECO stage and spare cells in `flow/b0/`; B1's ECO netlist, term finder, spare mapper, proof, stage and layer comparison in `flow/b1/` |
| `scripts/` | The project's own checks and reports (leakage, path causes, power split, tree power, trace comparison) |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Run table and records |

## Open

Every miss stands in `signoff/pending` with its figure. The open items are these:

- The RC fit (`make rc-fit`) misses its spread target: the fitted per-layer table that the flow
  uses estimates the 5,446 nets over 20 um of the released layout with a mean capacitance
  error of +3.04%, within 5%, but only 72.2% of them within 15%, against 90%. A refit on the
  same layout gives 72.9%, and a table fitted on each net's routed lengths at most 80.6%:
  coupling makes up 37% to 67% of a net's extracted capacitance and depends on its neighbours,
  which no per-layer value can know (runs/signoff-3.rst, runs/flow-route-2.rst).
- The DRC deck of the command ran on 58 of 289 windows; the other windows were not checked by
  the deck, only by the router's own rules and the command's routing check.
- The SRAM timing view is typical only, so every path that touches an SRAM is an estimate at
  SS and FF.
- Two mutants survive, neither seen at the ports (specification, Verification): the reset
  condition of `u_regs.dropped_any` in bank 0, and the enable of one slice clock gate stuck at
  1, which costs power only.
- Release 1.0's flow judges slew in `repair_design` on estimates with no margin for their
  spread, and its ECO repaired what extraction of the routed run showed (runs/flow-route-3.rst).
  The grade's flow keeps a 20% margin and left the ECO nothing to repair (runs/grade-1100.rst);
  release 1.0's flow is kept as released.
- The grade's lane gate balance returned 3.5 ps on the grant loop at the tree, against about
  15 ps expected: after one lane gate was balanced the next pair of branches, 5.7 ps apart,
  limited, and the rest of the launch-to-capture difference is the derate on each branch below
  the common point (runs/grade-1100.rst).
- The Liberty views carry none of the SDC's 5% derates, because `write_timing_model` writes
  underated arcs. On the released layout the derates take up to 41.8 ps of input setup slack at
  SS and 17.7 ps of input hold slack at FF, which a chip timing the tile by its views must add
  as margin (`make views`, `build/views/sutton_rlx_port_derates_*.txt`, doc/integration.rst).
  This also accounts for the 17.5 ps between the views' setup room on `front_ready` and the
  project's own timing of that path.
- The derivative only: the register groups that the measurement favours are not gated. One gate
  a merge lane would save about 1.8 mW net of its own power, one an entry of the pending buffer
  0.5 to 1.4 mW, and one a 64-flag group of the bitmap 0.24 mW (runs/lp-measure.rst, estimates
  from release 1.0's sign-off power). Each needs its own leaf gate placed with its group and
  tapped early, a change to the merge, bank and bitmap RTL, and a new flow run.
- The derivative's setup at SS is met by 3.1 ps in sign-off, on the grant loop between lane
  gates 1 and 2, against 10.5 ps on release 1.0.
- The sign-off's power leaves the SRAM's 0.013 pJ tables on its address, data, mask and read
  data pins uncharged. At release 1.0's toggle rates they would add about 3.5 mW to either
  release's figure (runs/lp-measure.rst). The derivative's 76.78 mW would stay under 85 mW.
- The trace comparison runs in Verilator, which has two states. Unknowns are found by building
  each design with the SRAM model's undefined data as 0 and as 1, so an unknown from a register
  without reset is not seen. The SRAM model reads `wclk` at the read edge to find a collision,
  which assumes one clock net, so with the derivative's two gated clocks that is a question of
  event order in a zero-delay simulation.
- The derivative's views give the scan inputs on `clk` 1.2 ps of hold room at SS and 4.9 ps at
  FF without an input driver (release 1.0: 15.0 and 11.8 ps), and -9.9 and -4.0 ps with the
  derates added. Sign-off drives them through the SDC's `BUFx2_ASAP7_75t_L` and passes (+15.7 ps
  at SS). The scan controller must drive them through a cell no faster than that, or give them
  10 ps of minimum delay (doc/integration.rst, The low-power derivative).
- The workload's power at the tree (`make tree-power`) runs the bench on the netlist without
  cell delays. On the first of the derivative's trial trees it failed (an INIT write missed in
  bank 0), which suggests a race between a gated macro clock and the registers feeding the
  macro in a zero-delay run. The cause was not traced. The kept tree and the sign-off's own
  gate-level runs pass (runs/lp-1.rst).
- Stepping B1 only: STATUS bit 7's new term (INIT ignored at CLEAR's edge) cannot be reached
  from the ports, because `init_ignored` follows a CONTROL access by one edge; it is checked by
  the register block's unit bench alone. The top bench's CLEAR cases ran with one seed. The
  layer comparison (`make GRADE=b1 b1-layers`) counts shapes and vias, not merged mask
  geometry. B1's RC fit reads +2.79% on average and 71.9% of 5,459 nets within 15%
  (runs/b1-1.rst).
