# Sutton-RLX

Sutton-RLX is the min-distance relaxation tile of a graph analytics accelerator. It owns 2,048
vertices, takes up to eight distance updates a cycle on its west edge, keeps the lowest
distance of each vertex in eight 128x64 two-port SRAMs, and at every round barrier streams the
vertices whose distance fell on four frontier lanes on its east edge. It is built in ASAP7 for a
1.0 GHz core clock with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed layout of release 1.0: ingress blue, crossbar red, merge orange, banks green, bitmap violet, scanner magenta, SRAMs light blue](runs/route-3.png)

**Status: release 1.0 (1.0 GHz) and release 1.1, the 1.1 GHz grade `sutton_rlx_1100`, both
signed off by the `signoff` command; one own target open in each.** Release 1.0 is the layout of flow variant
`eco` (route-3 with its ECO, built by the flow of commit af9f4aa from the RTL with the
three-entry pending buffer). It gave `SIGNOFF PASS` in whole sign-off run 9 (29 checks passed,
figures recorded) and in the release run (30 checks, the record compared), with version 1.6d of
the command. The checks cover setup and hold in both modes at every corner, slew, clock slew
and port skew, static IR drop, gate-level simulation, equivalence, crossings, routing, DRC and
LVS, and the ten faults of the project's own checks (runs/signoff-3.rst). The DRC deck ran on 58
of the die's 289 windows, as the command samples them. Of the project's own checks, all pass
except the RC fit, which misses its spread target (below, and in `signoff/pending`).

The 1.1 GHz grade runs the same RTL, synthesized netlist, floorplan, SRAMs, clock gating and
scan at a 909 ps core clock, built by `make GRADE=1100` into flow variants of its own; its
section below gives its verdict, figures and open items.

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
| Bench, mutants, coverage | as release 1.0 | 4.949 and 8.0 updates a cycle, 8 cycles; mutants 27 of 30 and 20 of 20; 99.79% lines, 99.52% branches | grade sign-off run 1 |
| Leakage of the standard cells, SS and TT | reported beside release 1.0 | 537.0 and 60.32 uW (release 1.0: 528.4 and 59.04 uW) | `scripts/leakage.tcl`, runs/grade-1100.rst |
| Standard-cell power on the workload (TT) | reported beside release 1.0 | 31.683 mW at 909 ps (release 1.0: 28.777 mW at 1.0 ns) | `make GRADE=1100 idle-power` |

The grade's trials, its routed run and ECO, and the table against release 1.0 (setup and hold at
each corner with the worst paths, SLVT, leakage, power, hold buffers, cells, skew, IR, RC fit and
margin table) are in runs/grade-1100.rst; its picture is runs/route-1100.png.

Open in the grade: the RC fit's spread, as on release 1.0; mutant 13 of the command's draw
survives the bench at 909 ps though the bench catches it at 1.0 ns, and the bench is locked
for the grade (`signoff/pending`, specification, Verification); the items of release 1.0 below
that the grade shares (DRC sampling, the SRAM's typical view, the views' missing derates).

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

## Using it

| Command | What it does |
|---|---|
| `make ci` | The test command: the grade's SDC check, `signoff` on the sources (lock, design, bench, mutants, coverage), the flow through placement, `signoff --early` on the placed database, and the floorplan and scan check |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | Flow stages into `build/flow/` |
| `make eco` | Slew, capacitance, setup and hold repair on the routed database, routed again and extracted, final report and GDS in flow variant `eco` (the signed-off layout) |
| `make signoff` | The flow to GDS and the ECO, then the whole `signoff` run and the own checks |
| `make views` | GDS, LEF, Liberty at the slow and fast corners (each in a session of its own), netlist, SPEF, SDC of each mode, the scan chains, the port figures and the port slack with and without the derates into `build/views/`, with the technology set-up, the RC table and its correlation on the layout, and the margin table and its check in `build/views/setup/` (doc/integration.rst) |
| `make rc-fit`, `make rc-table` | The RC fit of `flow/layer_rc.tcl` on the final layout with a refit beside it; `rc-table` writes the refit over `flow/layer_rc.tcl`, after which every stage runs again |
| `make checks` | The project's own checks: four-state reset, cells and SLVT, clock skew and insertion, scan shift, idle power, RC fit, margin table |
| `make model` | The two Murphi models (needs Debian's `rumur`; outside CI) |
| `make GRADE=1100 ...` | The same targets for the 1.1 GHz grade: `signoff`, `views` (into `build/views_1100/`), `checks` and the stages run the grade's flow variants `base_1100` and `eco_1100` from the release's synthesis, with `constraints/*_1100.sdc`, `flow/config_1100.mk` and `signoff/sutton_rlx_1100.toml` |
| `make grade-sdc` | Checks that the grade's SDC of each mode equals what `constraints/grade.py` writes from the release's (part of `make ci`) |

`make signoff` and `make GRADE=1100 signoff` exit with status 2, from the RC fit, whose spread target is open. The release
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
| `tb/` | Top-level testbench, SRAM model |
| `model/` | Transaction-level reference model, Murphi models |
| `constraints/` | `func.sdc` and `shift.sdc`; the grade's `func_1100.sdc` and `shift_1100.sdc`, written from them by `grade.py` |
| `flow/` | ORFS configuration, technology set-up and Tcl hooks |
| `scripts/` | The project's own checks and reports (leakage, path causes) |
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
- The grade only: mutant 13 of the command's draw survives the bench at 909 ps, though the
  bench's run `random` catches it at 1.0 ns; the bench is locked for the grade, so no run was
  added (`signoff/pending`, specification, Verification).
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
