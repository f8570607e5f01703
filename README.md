# Sutton-RLX

Sutton-RLX is the min-distance relaxation tile of a graph analytics accelerator. It owns 2,048
vertices, takes up to eight distance updates a cycle on its west edge, keeps the lowest
distance of each vertex in eight 128x64 two-port SRAMs, and at every round barrier streams the
vertices whose distance fell on four frontier lanes on its east edge. It is built in ASAP7 for a
1.0 GHz core clock with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed layout: ingress blue, crossbar red, merge orange, banks green, bitmap violet, scanner magenta, SRAMs light blue](runs/route-1.png)

**Status: not signed off.** The design is routed to GDS (run route-1). The second whole
`signoff` run on it (commit 6baed88, runs/signoff-1.rst) passed 26 checks, among them setup and
hold in both modes at both corners, gate-level simulation, equivalence, crossings, DRC and LVS,
and left two open: static IR drop and clock slew at TT. Each figure below names the run that made it.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Sustained updates per cycle (uniform random) | at least 4.5 | 4.978 | bench `workload`, commit b142d59 |
| Peak updates per cycle | at least 8.0 | 8.0 | bench `peak`, b142d59 |
| Ingress to SRAM write, no contention | at most 10 cycles | 8 | bench `latency`, b142d59 |
| Setup at SS, 5% OCV, 30 ps uncertainty | no violation | +6.6 ps in sign-off | route-1, signoff-1 run 2 |
| Hold at FF | no violation | +5.0 ps in sign-off | route-1, signoff-1 run 2 |
| Skew, insertion delay over every `clk` sink | 80 ps, 350 ps | 132 ps, 385 ps (missed) | route-1, `make check-clock` |
| SLVT share of cells | at most 25% | 0.05% | route-1, `make check-cells` |
| Static IR drop per rail | at most 3% | VDD 3.92%, VSS 3.21% (missed) | route-1, signoff-1 run 2 |
| Idle standard-cell power | at most 15% of full load | 2.49% (0.761 of 30.57 mW) | route-1, `make idle-power` |
| Scan shift through every chain | 16 chains, 15 on `clk` | pass, 711 or 712 flops, chain 15 87 | route-1, `make scan-shift` |
| Utilization at floorplan | 47% | 47.00% on a 157.5 x 155.5 um core (1.01:1) | place-3 |
| Cells | about 50,000 | 64,925 synthesized, 76,091 routed | runs/synth-1.rst, route-1 |
| Mutants caught | 85% and 70% | 27 of 30, 19 of 20 | b142d59 |
| RTL coverage | 90% | 99.79% lines, 99.52% branches | b142d59 |

The runs and their records are in `runs/`, and the recorded sign-off figures in
`runs/signoff.csv`.

## Using it

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff` on the sources (lock, design, bench, mutants), the flow through placement, `signoff --early` on the placed database, and the floorplan and scan check |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | Flow stages into `build/flow/` |
| `make signoff` | The flow to GDS, then the whole `signoff` run |
| `make views` | GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC into `build/views/` |
| `make checks` | The project's own checks: four-state reset, cells and SLVT, clock skew and insertion, scan shift, idle power, RC fit, margin table |
| `make model` | The two Murphi models (needs Debian's `rumur`; outside CI) |

The tools the project needs are on the machine's path: OpenROAD-flow-scripts in `$FLOW_HOME`
with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout, Python 3, and the `signoff`
command, which is the project's sign-off. Only a `SIGNOFF PASS` from it counts as signed off.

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

Every miss stands in `signoff/pending` with its figure. Besides those:

- The RTL is not frozen yet. Pending-buffer entry 3 is never allocated (design review row B1),
  and removing it changes the plan's four-entry buffer.
- The RC fit and the margin table are written but not yet run on this block.
- The clock tree adds 12,009 hold buffers, mostly on scan inputs, because chains are stitched
  across gated branches.
