# Sutton-RLX

Sutton-RLX is the min-distance relaxation tile of a graph analytics accelerator. It owns 2,048
vertices, takes up to eight distance updates a cycle on its west edge, keeps the lowest
distance of each vertex in eight 128x64 two-port SRAMs, and at every round barrier streams the
vertices whose distance fell on four frontier lanes on its east edge. It is built in ASAP7 for a
1.0 GHz core clock with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed layout of release 1.0's design, route-4: ingress blue, crossbar red, merge orange, banks green, bitmap violet, scanner magenta, register block and round control black, SRAMs light blue](runs/route-4.png)

**Status: all five levels (release 1.0's design, the 1.1 GHz grade, the low-power derivative,
steppings B0 and B1) are laid out again with the two reset mends, and each is signed off by the
`signoff` command (`SIGNOFF PASS`: 29 checks at the first three, 30 at B0 and B1 with their
frozen check). Open in the signed-off levels: the RC fit's spread, the margin tables of the
first three levels, and B0's and B1's missed margin check (`signoff/pending`).** The figures
below come from layouts built from the RTL, constraints and flow of commit 481c45d, which later
commits leave unchanged for release 1.0's design, and from each level's whole sign-off run with
`--record` and the configurations of commit 71a5d9e; the grade's and the derivative's from
their ECO with the whole-block route of commit c947815; B0's from its ECO stage of commit
bbdc214 on route-4, and B1's from its patch, stage and sign-off configuration of commit 92f3f56
on B0's layout (runs/reset-mends.rst).

The two mends are in the RTL of every level (interface note, Rounds and Resets): an end in IDLE
is answered only while no start is offered, so a start and an end held through a core reset
give one round; and the register block serves no request for 63 `clk` cycles after a core
reset, so a request that the front end holds unreset at power-up is never executed. The
layouts released as 1.0 to 1.4 carry both faults. They still build at their release commits
(Releases, below).

| Level | Configuration | Layout | Verdict |
|---|---|---|---|
| Release 1.0's design `sutton_rlx` | `signoff/sutton_rlx.toml` | route-4 with its timing ECO, flow variant `eco`, `make eco` | `SIGNOFF PASS`, 29 passed |
| 1.1 GHz grade `sutton_rlx_1100` | `signoff/sutton_rlx_1100.toml` | route-1100-3: route-1100-2 with its ECO, routed again whole and repaired, `eco_1100`, `make GRADE=1100 eco` | `SIGNOFF PASS`, 29 passed |
| Low-power derivative `sutton_rlx_lp` | `signoff/sutton_rlx_lp.toml` | lp-3: lp-2 with its ECO, routed again whole and repaired, `eco_lp`, `make GRADE=lp eco` | `SIGNOFF PASS`, 29 passed |
| Stepping B0 `sutton_rlx_b0` | `signoff/sutton_rlx_b0.toml` | b0-2, an ECO on route-4's final database with the signal nets routed again, `eco_b0`, `make GRADE=b0 eco` | `SIGNOFF PASS`, 30 passed |
| Stepping B1 `sutton_rlx_b1` | `signoff/sutton_rlx_b1.toml` | b1-2, a metal-only change of b0-2 from its spare cells, `eco_b1`, `make GRADE=b1 eco` | `SIGNOFF PASS`, 30 passed |

The RTL has a three-entry pending buffer (design review row B1). Its synthesis gives 59,990
cells: 7,745 um2 of standard cells and 2,202 um2 of SRAM (the specification's Size section has
the count by unit and why it is above the 50,000 estimate). The 157.464 x 155.52 um core was
sized at RTL freeze and is kept; route-4 fills 45.0% of it.

## Targets and results

Release 1.0's design on route-4 with its ECO: sign-off run with `--record` (`SIGNOFF PASS
sutton_rlx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record`) and `make -k
checks` on the same layout.

| Target | Limit | Result | Run |
|---|---|---|---|
| Sustained updates per cycle (uniform random) | at least 4.5 | 4.978 | bench `workload`, sign-off |
| Peak updates per cycle | at least 8.0 | 8.0 | bench `peak`, sign-off |
| Ingress to SRAM write, no contention | at most 10 cycles | 8 | bench `latency`, sign-off |
| Setup at SS, 5% OCV, 30 ps uncertainty | no violation | +1.4 ps (grant loop); +148.8 ps at TT, +227.6 ps at FF | sign-off |
| Hold | no violation | +6.4 ps at FF (`scan_in[13]`), +13.6 ps at SS | sign-off |
| Slew and capacitance | within Liberty's limits | 0 pins over | sign-off |
| Skew, insertion delay over every `clk` sink | 80 ps, 350 ps | 48.3 ps, 315.2 ps | `make check-clock` |
| SLVT share of cells | at most 25% | 0.99% of 60,650 cells | `make check-cells` |
| Static IR drop per rail | at most 3% | VDD 1.28%, VSS 1.34% | sign-off |
| Idle standard-cell power | at most 15% of full load | 2.84% (0.815 of 28.728 mW) | `make idle-power` |
| Power on the workload (TT) | reported | 98.70 mW | sign-off |
| Scan shift through every chain | 16 chains, 15 on `clk` | pass, each as stitched, longest 673 flops | `make scan-shift` |
| Four-state reset, RTL and synthesized netlist | no X after reset | pass, power-up case included | `make xcheck xcheck-netlist` |
| Utilization | 47% at the first synthesis | 44.96% of the frozen core | `make check-cells` |
| Cells | about 50,000 | 59,990 synthesized, 60,650 routed | synthesis, `make check-cells` |
| Mutants caught | 85% and 70% | 28 of 30, 20 of 20 | sign-off |
| RTL coverage | 90% | 99.79% lines, 99.53% branches | sign-off, also in `make ci` |
| RC fit for pre-route estimation | mean within 5%, 90% of nets within 15% | mean +2.76%, 73.1% of 5,434 nets within 15% (spread missed) | `make rc-fit` |
| Setup margin table, post-CTS against signed-off | within the frozen table's margin | 81.1 ps against 35 ps (missed) | `make margin-table` |

The margin table of release 1.0 (`flow/setup_margins.mk`) was written from route-3 and frozen
before route-4 was run. route-4 is the first run checked against a table that it did not make,
and it misses it: one bitmap flag is 81.1 ps above its signed-off slack and the next endpoints
42.5 ps (runs/reset-mends.rst). The table stays as frozen.

The flow's final report reads -0.9 ps of hold at FF on `scan_in[13]`, where sign-off reads
+6.4 ps: with both corners loaded, the SDC takes another register as the reference of the port
budgets (Open, below). The runs and their records are in `runs/`, and the
recorded sign-off figures in `runs/signoff.csv`.

## Speed grade of 1.1 GHz (sutton_rlx_1100)

The grade closes the design at 909 ps for the next HBM3E channel grade (specification, Speed
grade of 1.1 GHz; design review rows G1 to G4). Every core-clock port budget keeps its share of
the period, the crossing bound is 909 ps in both modes, and each SRAM is taken at 5.5 mW. Its
flow differs from release 1.0's in three settings (`flow/config_1100.mk`): the flow's
`repair_design` keeps a 20% slew and capacitance margin, placement repair works to 85 ps and
post-tree repair to 35 ps of setup margin, and the lane clock gates' branches are balanced
after the tree. The ECO stage is release 1.0's: its detailed route on route-1100-2 left 20 router
markers, so the block was routed again whole and the ECO ran again from the result (route-1100-3,
run record "Reset mends: the levels laid out again").

**Verdict: `SIGNOFF PASS sutton_rlx_1100: 29 passed`** on route-1100-3 (flow variant
`eco_1100`), in the grade's sign-off run with `--record`. Figures from that run and `make
GRADE=1100 -k checks` on the same layout:

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup at SS | no violation | +2.8 ps (`u_round/phase[2]` to a bitmap flag); +150.3 ps at TT, +200.8 ps at FF | sign-off |
| Hold | no violation | +5.8 ps at FF (`upd_vertex[201]`), +17.7 ps at SS | sign-off |
| Slew and capacitance | within Liberty's limits | 0 pins over | sign-off |
| Skew, insertion delay | 80 ps, 350 ps | 44.2 ps, 311.9 ps | `make GRADE=1100 check-clock` |
| SLVT share | at most 25% | 1.28% of 60,927 cells | `make GRADE=1100 check-cells` |
| Static IR drop, 5.5 mW SRAMs | at most 3% | VDD 1.40%, VSS 1.46% | sign-off |
| Idle standard-cell power at 909 ps | at most 15% | 2.82% (0.892 of 31.650 mW) | `make GRADE=1100 idle-power` |
| Power on the workload (TT) | reported | 107.69 mW | sign-off |
| Scan shift | 16 chains | pass, longest 673 flops | `make GRADE=1100 scan-shift` |
| Four-state reset | no X after reset | pass (RTL and netlist) | `make GRADE=1100 xcheck xcheck-netlist` |
| Bench, mutants, coverage | as release 1.0 | 4.949 and 8.0 updates a cycle, 8 cycles; 28 of 30 and 20 of 20; 99.79% lines, 99.53% branches | sign-off |
| Margin table of this flow | within the frozen table's margin | 79.0 ps against 75 ps (missed; table 105 and 75 ps, written from route-1100; route-1100-2 gave 74.9 ps) | `make GRADE=1100 margin-table` |
| RC fit | mean within 5%, 90% of nets within 15% | mean +4.16%, 71.9% of 5,319 nets (spread missed) | `make GRADE=1100 rc-fit` |
| Leakage of the cells, SS and TT | reported | 538.4 and 60.80 uW (release 1.0's design: 522.2 and 58.39 uW) | `scripts/leakage.tcl` |

The cells are route-1100-2's and nine that the second ECO added (seven hold buffers, a long-wire
and a slew buffer). route-1100-2 met the grade's frozen margin table at
74.9 ps; route-1100-3 has the same post-CTS database and 4.4 ps less signed-off setup slack, and
misses it at 79.0 ps. The grade's earlier run route-1100, from which the table was written, was
built with release 1.0's 35 ps after the tree and reached 73.4 ps (`signoff/pending`).

## Low-power derivative (sutton_rlx_lp)

The derivative is release 1.0's design at 1.0 GHz with each SRAM's read and write clocks gated
per access (specification, Low-power derivative; design review rows L1 to L4). Each SRAM wrapper
has a read gate, open on every valid update into the bank or drain read, and a write gate, open
on every write, both with their test enable on `scan_en`. The RTL is in `rtl_lp/`, the shared
files with a patch, and the flow variant in `flow/lp/`: the SRAM gates are fixed beside their
macros' clock pins, held off the tree and hung on their bank's subtree 10 ps before the median
register arrival. No register group is gated (runs/lp-measure.rst).

**Verdict: `SIGNOFF PASS sutton_rlx_lp: 29 passed`** on lp-3 (flow variant `eco_lp`): lp-2
with its ECO, whose detailed route left 121 router markers, routed again whole, with the ECO run
again from the result. Figures from the derivative's sign-off run with `--record` and `make
GRADE=lp -k checks` on the same layout:

| Target | Limit | Result | Run |
|---|---|---|---|
| Power on the workload at TT, 5 mW per SRAM added | at most 85.0 mW | 76.70 mW (release 1.0's design: 98.70 mW) | sign-off |
| SRAM clock pins on the workload | reported | `rclk` 11.56 mW, `wclk` 2.41 mW (76.63 mW in all) | `make GRADE=lp tree-power` on the final database and SPEF |
| Setup at SS | no violation | +12.0 ps (lane 4 to lane 3 head); +154.6 ps at TT, +230.9 ps at FF | sign-off |
| Hold | no violation | +6.3 ps at FF, +17.9 ps at SS | sign-off |
| Slew and capacitance | within Liberty's limits | 0 pins over | sign-off |
| Skew, insertion delay | 80 ps, 350 ps | 43.7 ps, 304.4 ps (lp-2: 44.6, 292.6 ps); 16 of 16 SRAM clock pins behind a gate of their own | `make GRADE=lp check-clock` |
| SLVT share | at most 25% | 1.01% of 60,551 cells | `make GRADE=lp check-cells` |
| Static IR drop | at most 3% | VDD 0.92%, VSS 0.97% | sign-off |
| Idle standard-cell power | at most 15% | 2.83% (0.802 of 28.398 mW) | `make GRADE=lp idle-power` |
| Scan shift | 16 chains | pass, longest 673 flops | `make GRADE=lp scan-shift` |
| Four-state reset | no X after reset | pass (RTL and netlist) | `make GRADE=lp xcheck xcheck-netlist` |
| Same function as release 1.0's design | qualified port traces equal | 12 runs, 396,430 cycles, 5,393,385 values equal | `make trace-compare` |
| Bench, mutants, coverage | as release 1.0 | 4.978 and 8.0 updates a cycle, 8 cycles; 28 of 30 and 20 of 20; 99.80% lines, 99.07% branches | sign-off |
| Margin table of this flow | within the frozen table's margin | 52.4 ps against 40 ps (missed; table 120 and 40 ps, written from lp-1) | `make GRADE=lp margin-table` |
| RC fit | mean within 5%, 90% of nets within 15% | mean +4.19%, 72.6% of 5,392 nets (spread missed) | `make GRADE=lp rc-fit` |
| Leakage of the cells, SS and TT | reported | 524.2 and 58.71 uW | `scripts/leakage.tcl` |

The cells are lp-2's and two hold buffers that the second ECO added.

## Steppings B0 and B1 (sutton_rlx_b0, sutton_rlx_b1)

B0 makes MISROUTED_COUNT and DROPPED_COUNT saturate at 0xFFFFFFFF, adds STATUS bit 9 and reads
ID 0x524C5802 (specification, Stepping B0). B1 makes CONTROL.CLEAR keep the events of its own
edge and reads ID 0x524C5803 (specification, Stepping B1). B0 is built as an ECO on release
1.0's final database with spare-cell groups (`flow/b0/`), and B1 as a metal-only change of B0's
final database from those spares (`flow/b1/`).

With the mends, B0 is b0-2: `make GRADE=b0 eco` patches route-4's final database (`ECO_CONES
PASS 67 register inputs changed, 223 cells in the patch`), adds 550 spare cells in 50 groups
with two sites of padding, and then routes the signal nets again over the whole block, keeping
route-4's placement and clock tree. Routed around the old wires, the patch's nets left 93 to 109
router markers that no rerouting of them removed (runs/reset-mends.rst).

**Verdict: `SIGNOFF PASS sutton_rlx_b0: 30 passed; not applicable: antenna, rebuilt, levels, record`** in B0's sign-off run with `--record`, with `[frozen]` against
route-4's final database. Figures from that run and `make GRADE=b0 -k checks`:

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup at SS | no violation | +3.8 ps (`front_ready[2]`); +147.3 ps at TT, +226.8 ps at FF | B0 sign-off |
| Hold | no violation | +5.8 ps at FF (`scan_in[13]`), +12.1 ps at SS | B0 sign-off |
| Changed cones, setup SS / hold FF | no violation | +198.5 / +32.0 ps over 67 changed data pins | `make GRADE=b0 cone-slack` |
| Frozen: ports, pins, pin order, outline, clock tree, placement | unchanged | passed; 781 cells added, 111 removed, 0 resized, 0 moved, 45,231 nets rerouted | B0 sign-off |
| Skew, insertion delay | 80 ps, 350 ps | 43.7 ps, 312.2 ps | `make GRADE=b0 check-clock` |
| SLVT share | at most 25% | 0.99% of 61,320 cells | `make GRADE=b0 check-cells` |
| Idle standard-cell power | at most 15% | 2.84% (0.817 of 28.715 mW) | `make GRADE=b0 idle-power` |
| IR drop | at most 3% | VDD 1.28%, VSS 1.34% | B0 sign-off |
| Scan shift | the same chains | 16 chains, longest 673 | `make GRADE=b0 scan-shift` |
| Power on the workload | reported | 98.69 mW | B0 sign-off |
| Bench | 4.5, 8, 10 | 4.978, 8, 8 | B0 sign-off |
| Mutants, coverage | 85% and 70%, 90% | 28 of 30, 20 of 20; 99.79% lines, 98.61% branches | B0 sign-off |
| Spare cells | about 1% | 550 cells in 50 groups (0.91%), worst distance to a spare 29.2 um | `make GRADE=b0 spare-inventory` |
| Margin table | within its margin | missed: B0 keeps route-4's placement and tree, with no post-CTS database of its own | `make GRADE=b0 margin-table` |
| RC fit spread | 90% within 15% | mean +3.21%, 74.0% of 5,399 nets (missed) | `make GRADE=b0 rc-fit` |

With the mends, B1 is b1-2: `make GRADE=b1 eco` maps the 28 gates of
`flow/b1/clear_keeps_events.eco`, written for b0-2's netlist, onto B0's free spares
(`ECO_MAP PASS 28 gates on spares, 13 register data pins and 0 other loads moved`), proves the
patched netlist against B1's synthesis (`ECO_PROOF PASS 13 changed data pins equal the
synthesis, 30863 other points equal the start`), and routes the 75 changed nets; the detailed
route was clean in its first round. Release 1.4's patch, which names release 1.3's B0 nets, is
kept in `flow/b1/release_1_4/` outside the build; it runs at de0f6b8, where it is
`flow/b1/clear_keeps_events.eco`.

**Verdict: `SIGNOFF PASS sutton_rlx_b1: 30 passed; not applicable: antenna, rebuilt, levels, record`** in B1's sign-off run with `--record`, with `[frozen]` against
b0-2's final database. Figures from that run and `make GRADE=b1 -k checks`:

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup at SS | no violation | +4.7 ps (`front_ready[2]`); +147.5 ps at TT, +226.8 ps at FF | B1 sign-off |
| Hold | no violation | +5.7 ps at FF (`scan_in[13]`), +13.0 ps at SS | B1 sign-off |
| Changed data pins, setup SS / hold FF | no violation | +123.2 / +36.5 ps over 13 pins | `make GRADE=b1 cone-slack` |
| Frozen: ports, pins, pin order, outline, clock tree, base layers, M8, V8, M9 | unchanged | passed; 0 cells added, removed, resized or moved, 75 nets rerouted | B1 sign-off |
| Masks of the change | metal only | M1 to M6, V1 to V5; no placed cell or cell definition changed | `make GRADE=b1 b1-layers` |
| Skew, insertion delay | 80 ps, 350 ps | 43.7 ps, 312.2 ps | `make GRADE=b1 check-clock` |
| SLVT share | at most 25% | 0.99% of 61,320 cells | `make GRADE=b1 check-cells` |
| Idle standard-cell power | at most 15% | 2.85% (0.817 of 28.716 mW) | `make GRADE=b1 idle-power` |
| IR drop | at most 3% | VDD 1.28%, VSS 1.34% | B1 sign-off |
| Scan shift | the same chains | 16 chains, longest 673 | `make GRADE=b1 scan-shift` |
| Power on the workload | reported | 98.69 mW | B1 sign-off |
| Bench | 4.5, 8, 10 | 4.978, 8, 8 | B1 sign-off |
| Mutants, coverage | 85% and 70%, 90% | 28 of 30, 20 of 20; 99.79% lines, 98.62% branches | B1 sign-off |
| Spare cells | about 1% | 28 taken, 522 left in 50 groups (0.86%), worst distance to a spare 30.2 um | `make GRADE=b1 spare-inventory` |
| Margin table | within its margin | missed: B1 keeps route-4's placement and tree, with no post-CTS database of its own | `make GRADE=b1 margin-table` |
| RC fit spread | 90% within 15% | mean +3.12%, 74.1% of 5,404 nets (missed) | `make GRADE=b1 rc-fit` |

On B0's and B1's mended RTL:

| Check | Result | Run |
|---|---|---|
| Top-level bench, B1 (in `make ci`) | 16 of 16 runs; 4.978 and 8.0 updates a cycle, 8 cycles | `make bench-b1` |
| Top-level bench, B0 | 16 of 16 runs; 4.978 and 8.0 updates a cycle, 8 cycles | `signoff run signoff/sutton_rlx_b0.toml --only lock,design,bench` |
| Register block unit bench, B0 and B1 | pass, 823 and 1,040 reads checked; 12 of 12 and 24 of 24 mutants caught, two of each of the hold-off | `make regs-unit regs-unit-b1` and their mutants |
| Four-state reset, RTL | pass, power-up case included | `make GRADE=b0 xcheck`, `make GRADE=b1 xcheck` |
| Four-state reset, B0's and B1's own synthesized netlists | pass | `make GRADE=b0 xcheck-netlist`, `make GRADE=b1 xcheck-netlist` |

## Releases

Each release is a signed-off layout, built by `make GRADE=... signoff` at its release commit.
All of them carry the two reset faults that the mends of 481c45d remove.

| Release | Level | Layout | Release commit | Record |
|---|---|---|---|---|
| 1.0 | `sutton_rlx` | route-3 with its ECO | af9f4aa (clean-clone rebuild at db5c237) | runs/signoff-3.rst, runs/rebuild-2.rst |
| 1.1 | `sutton_rlx_1100` | route-1100 with its ECO | ac35ad4 | runs/grade-1100.rst, runs/rebuild-3.rst |
| 1.2 | `sutton_rlx_lp` | lp-1 with its ECO | 038a5f1 | runs/lp-1.rst, runs/release-1.2.rst |
| 1.3 | `sutton_rlx_b0` | B0's ECO on release 1.0 | a3d887a | runs/b0-1.rst, runs/release-1.3.rst |
| 1.4 | `sutton_rlx_b1` | B1's metal-only change of B0 | de0f6b8 | runs/b1-1.rst, runs/release-1.4.rst |

Release 1.4 was rebuilt from a clean clone of de0f6b8 on a new machine, byte for byte, with
`SIGNOFF PASS` and the record compared (runs/release-1.4.rst). The layouts of this tree are new
runs, not releases.

## Using it

| Command | What it does |
|---|---|
| `make ci` | The test command: the grade's SDC check, the derivative's source check and trace comparison, the steppings' source checks and the register block's unit bench for B0 and B1 with their mutants, `signoff` on the sources (lock, design, bench, mutants, coverage), B1's top-level bench (`make bench-b1`), the flow through placement, `signoff --early` on the placed database, and the floorplan and scan check |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | Flow stages into `build/flow/` |
| `make eco` | Slew, capacitance, setup and hold repair on the routed database, routed again and extracted, final report and GDS in flow variant `eco` (the signed-off layout of release 1.0's design); where that route leaves router markers, `flow/scripts/eco_reroute.tcl` routes every signal net again, keeping placement and the clock tree, and the repair runs once more from the result and must leave none |
| `make signoff` | The flow to GDS and the ECO, then the whole `signoff` run and the own checks |
| `make views` | GDS, LEF, Liberty at the slow and fast corners (each in a session of its own), netlist, SPEF, SDC of each mode, the scan chains, the port figures and the port slack with and without the derates into `build/views/`, with the technology set-up, the RC table and its correlation on the layout, and the margin table and its check in `build/views/setup/` (doc/integration.rst) |
| `make rc-fit`, `make rc-table` | The RC fit of `flow/layer_rc.tcl` on the final layout with a refit beside it; `rc-table` writes the refit over `flow/layer_rc.tcl`, after which every stage runs again |
| `make checks` | The project's own checks: four-state reset on the RTL and on the level's own synthesized netlist, cells and SLVT, clock skew and insertion, scan shift, idle power, RC fit, margin table against the level's frozen table |
| `make model` | The two Murphi models (needs Debian's `rumur`; outside CI) |
| `make GRADE=1100 ...` | The same targets for the 1.1 GHz grade: `signoff`, `views` (into `build/views_1100/`), `checks` and the stages run the grade's flow variants `base_1100` and `eco_1100` from the release's synthesis, with `constraints/*_1100.sdc`, `flow/config_1100.mk` and `signoff/sutton_rlx_1100.toml` |
| `make grade-sdc` | Checks that the grade's SDC of each mode equals what `constraints/grade.py` writes from the release's (part of `make ci`) |
| `make GRADE=lp ...` | The same targets for the low-power derivative: its own synthesis of `design_lp.json`'s RTL and the flow variants `base_lp` and `eco_lp` (`flow/lp/`), with `constraints/*_lp.sdc` and `signoff/sutton_rlx_lp.toml`; `views` into `build/views_lp/`; `checks` adds `lp-sources` and `trace-compare` |
| `make lp-sources`, `make lp-rtl` | Checks that the derivative's copies of released RTL files equal the released files with `rtl_lp/*.patch` applied, and its SDC of each mode the release's (part of `make ci`); `lp-rtl` writes the copies again |
| `make trace-compare` | Runs the bench's twelve runs on the derivative and on release 1.0 and compares the port traces where the data is qualified (part of `make ci`) |
| `make GRADE=b0 ...`, `make GRADE=b1 ...` | The same targets for the steppings: B0's ECO on release 1.0's final database (`flow/b0/`: `eco_patch.tcl` writes the patched and placed database `5_4_eco_placed.odb`, `eco_route.tcl` routes it), B1's metal-only change on B0's (`flow/b1/`: `b1-patch` maps the ECO netlist, `b1-terms` lists the nets it names, `b1-layers` compares the GDS layer by layer, `b1-picture` draws the used spares and changed nets); `checks` adds the register block's unit bench, the spare inventory and the changed pins' slack; `margin-table` fails as missed |
| `make b0-sources`, `make b1-sources` | Check that the steppings' register blocks equal the released file with `rtl_b0/*.patch`, and B0's with `rtl_b1/*.patch` (part of `make ci`) |
| `make power-split`, `make tree-power` | Release 1.0's sign-off power by SRAM pin and unit, with each bank's accesses; the workload's power on a post-tree database (`TREE_DB`) |

`make signoff` exits with status 2 at every level, from the RC fit, whose spread target is open, and at release 1.0's design, the derivative, B0 and B1 from the margin table too. `make views` ends with the margin table's check, so it exits with status 2 at release 1.0's design and the derivative, after every view is written.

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
| `flow/` | ORFS configuration, technology set-up and Tcl hooks; the derivative's variant in `flow/lp/`; B0's synthesis settings, change finder, ECO stage and spare cells in `flow/b0/`; B1's ECO netlist, term finder, spare mapper, proof, stage and layer comparison in `flow/b1/`, and release 1.4's patch, outside the build, in `flow/b1/release_1_4/` |
| `scripts/` | The project's own checks and reports (leakage, path causes, power split, tree power, trace comparison) |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Run table and records |

## Open

Every miss stands in `signoff/pending` with its figure. The open items are these:

- B0's ECO no longer keeps release 1.0's signal routing: on route-4 the patch's nets, routed
  around the old wires, left 93 to 109 router markers, so b0-2 routes every signal net again and
  keeps only the placement and the clock tree.
- The frozen margin tables are missed by the runs checked against them after they were frozen:
  route-4 reaches 81.1 ps against 35 ps after the tree, lp-3 52.4 ps against 40 ps, and
  route-1100-3 79.0 ps against 75 ps (route-1100-2 met it at 74.9 ps; the grade's earlier run
  route-1100 missed the 35 ps that it was built with, at 73.4 ps). B0 and B1 have no post-CTS
  database of their own, so their check is missed.
- The grade's and the derivative's timing ECO left router markers (20 on route-1100-2, 121 on
  lp-2) that its rounds of routing did not remove. route-1100-3 and lp-3 route the block again
  whole and run the ECO again, and have none; the markers of route-1100-2 and lp-2 were not
  compared with their drawn layout. On lp-3 the clock check reads 11.8 ps more insertion delay
  than on lp-2, with the tree's wires kept, and the cause was not traced.
- The RC fit (`make rc-fit`) misses its spread target at every level: on route-4 the fitted
  per-layer table estimates the 5,434 nets over 20 um with a mean capacitance error of +2.76%,
  within 5%, but only 73.1% of them within 15%, against 90%. Coupling makes up 37% to 67% of a
  net's extracted capacitance and depends on its neighbours, which no per-layer value can know
  (runs/signoff-3.rst, runs/flow-route-2.rst).
- The DRC deck of the command ran on 58 of 289 windows; the other windows were not checked by
  the deck, only by the router's own rules and the command's routing check.
- The SRAM timing view is typical only, so every path that touches an SRAM is an estimate at
  SS and FF.
- Two mutants survive, neither seen at the ports (specification, Verification): the reset
  condition of `u_regs.dropped_any` in bank 0, and the enable of one slice clock gate stuck at
  1, which costs power only.
- Setup at SS is met by 1.4 ps on route-4 (route-3: 10.5 ps), on the grant loop between lane
  gates.
- The flow's final report and ECO time both corners in one session, and there the SDC's
  `at_mean_arrival` takes as the port budgets' reference the register nearest the mean clock
  arrival at both corners at once, where sign-off, one corner a session, takes the nearest at
  that corner. On route-4 the flow's reference arrives 7.3 ps earlier at FF
  (`g_lane[6].u_ingress/slot_vertex[26]`, 146.2 ps, against `u_bitmap/g_slice[6].bits[137]`,
  153.4 ps), so its final report reads -0.9 ps of hold on `scan_in[13]`; timed at FF alone, the
  same database gives sign-off's +6.4 ps. The flow's port figures can therefore differ from
  sign-off's by a few ps either way.
- The tests of the reset mends have gaps. The top-level bench stops at ten errors, so on the
  fully unmended RTL it never reaches its case with a start and an end held through a reset
  (that case was seen to fail with the round control alone unmended). The four-state check sees
  the register fault only as unknown outputs. The top-level bench checks only that no access
  completes inside the hold-off; the unit bench checks its length of 63 edges exactly, on B0's
  and B1's register blocks (a hold-off one edge short, and one ignored, are among its caught
  mutants), while release 1.0's block is covered by the four-state check and the top-level
  bench only.
- Release 1.0's flow judges slew in `repair_design` on estimates with no margin for their
  spread, and its ECO repairs what extraction of the routed run shows (57 pins on route-4). The
  grade's flow keeps a 20% margin; release 1.0's flow is kept as it is.
- The Liberty views carry none of the SDC's 5% derates, because `write_timing_model` writes
  underated arcs. A chip timing the tile by its views must add their share as margin at the
  ports (`make views`, `build/views/sutton_rlx_port_derates_*.txt`, doc/integration.rst). On
  route-4 the derates take up to 43.5 ps of input setup slack at SS and 18.3 ps of input hold
  slack at FF. Timed by the views with the derates and without an input driver, the scan inputs
  on `clk` miss hold (-9.9 ps at SS, -4.3 ps at FF on route-4; the grade and the derivative
  alike; -11.7 ps at SS on B0 and B1), so the scan controller must drive them through a cell no
  faster than `BUFx2_ASAP7_75t_L`, or give them at least 10 ps of minimum delay (12 ps on B0
  and B1).
- The derivative only: the register groups that the measurement favours are not gated. One gate
  a merge lane would save about 1.8 mW net of its own power, one an entry of the pending buffer
  0.5 to 1.4 mW, and one a 64-flag group of the bitmap 0.24 mW (runs/lp-measure.rst, estimates
  from release 1.0's sign-off power). Each needs its own leaf gate placed with its group and
  tapped early, a change to the merge, bank and bitmap RTL, and a new flow run.
- The sign-off's power leaves the SRAM's 0.013 pJ tables on its address, data, mask and read
  data pins uncharged. At release 1.0's toggle rates they would add about 3.5 mW to either
  design's figure (runs/lp-measure.rst). The derivative's 76.70 mW would stay under 85 mW.
- The trace comparison runs in Verilator, which has two states. Unknowns are found by building
  each design with the SRAM model's undefined data as 0 and as 1, so an unknown from a register
  without reset is not seen. The SRAM model reads `wclk` at the read edge to find a collision,
  which assumes one clock net, so with the derivative's two gated clocks that is a question of
  event order in a zero-delay simulation.
- The workload's power at the tree (`make tree-power`) runs the bench on the netlist without
  cell delays. On the first of the derivative's trial trees it failed (an INIT write missed in
  bank 0), which suggests a race between a gated macro clock and the registers feeding the
  macro in a zero-delay run. The cause was not traced (runs/lp-1.rst).
- Stepping B1 only: STATUS bit 7's new term (INIT ignored at CLEAR's edge) cannot be reached
  from the ports, because `init_ignored` follows a CONTROL access by one edge; it is checked by
  the register block's unit bench alone. The top bench's CLEAR cases ran with one seed.
