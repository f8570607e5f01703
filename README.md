# Sutton-RLX

Sutton-RLX is the min-distance relaxation tile of a graph analytics accelerator. It owns 2,048
vertices, takes up to eight distance updates a cycle on its west edge, keeps the lowest
distance of each vertex in eight 128x64 two-port SRAMs, and at every round barrier streams the
vertices whose distance fell on four frontier lanes on its east edge. It is built in ASAP7 for a
1.0 GHz core clock with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Placed layout: ingress blue, crossbar red, merge orange, banks green, bitmap violet, scanner magenta, SRAMs light blue](runs/place-3.png)

**Status: not signed off.** The RTL, testbench and models are complete, the flow is closed
through placement, and the first clock tree and routing are under way. No whole `signoff` run
has been made yet. Each figure below names the run and the commit that made it.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Sustained updates per cycle (uniform random) | at least 4.5 | 4.978 | bench `workload` |
| Peak updates per cycle | at least 8.0 | 8.0 | bench `peak` |
| Ingress to SRAM write | at most 10 cycles | 8 | bench `latency`, the commit that adds this line |
| Setup at SS, 5% OCV, 30 ps uncertainty, after placement | WNS no worse than -50 ps | +33.5 ps | place-4 (runs/flow-place.rst), f3b64e8 |
| Utilization at floorplan | 47% | 47.00% (157.5 x 155.5 um core) | place-3, f3b64e8 |
| SLVT share of cells | at most 25% | 0.11% after placement | place-3, f3b64e8 |
| Placed cells | about 50,000 | 64,925 synthesized, 62,909 placed | runs/synth-1.rst, place-4 |
| Skew, insertion delay | 80 ps, 350 ps | 138 ps, 397 ps (first tree, estimated wires) | cts-5 (runs/flow-route.rst) |
| Idle standard-cell power | at most 15% of full load | 1.56% (placed, ideal clocks, estimate) | scripts/idle_power on place-3 |
| Static IR drop | at most 3% per rail | open | |
| Hold at FF | no violation | open | |

## Using it

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff` on the sources (lock, design, bench, mutants), the flow through global placement, `signoff --early` on the placed database, and the floorplan check |
| `make synth`, `make floorplan`, `make place` | Flow stages into `build/flow/` |
| `make model` | The two Murphi models (needs Debian's `rumur`; outside CI) |
| `make xcheck` | Four-state simulation after reset (Icarus) |

The tools the project needs are on the machine's path: OpenROAD-flow-scripts in `$FLOW_HOME`
with OpenROAD and Yosys, Verilator, Icarus Verilog, Python 3, and the `signoff` command, which
is the project's sign-off. Only a `SIGNOFF PASS` from it counts as signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `sutton_rlx` |
| `tb/` | Top-level testbench, SRAM model |
| `model/` | Transaction-level reference model, Murphi models |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | ORFS configuration, technology set-up and Tcl hooks |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Run table and records |

## Open

Every open item stands in `signoff/pending`.
