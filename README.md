# Sutton-RLX

Sutton-RLX is the min-distance relaxation tile of a graph analytics accelerator. It owns 2,048
vertices, takes up to eight distance updates a cycle on its west edge, keeps the lowest
distance of each vertex in eight 128x64 two-port SRAMs, and at every round barrier streams the
vertices whose distance fell on four frontier lanes on its east edge. It is built in ASAP7 for a
1.0 GHz core clock with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed layout: ingress blue, crossbar red, merge orange, banks green, bitmap violet, scanner magenta, SRAMs light blue](runs/route-2.png)

**Status: signed off by the `signoff` command; one own target open.** The layout of flow
variant `eco` (route-2 with its hold ECO, commit 9c4e894) gave `SIGNOFF PASS` in the fifth
whole `signoff` run, at commit 3181215 with version 1.6d of the command: 30 checks passed,
among them setup and hold in both modes at every corner, clock slew and port skew, static IR
drop, gate-level simulation, equivalence, crossings, routing, DRC and LVS, and the ten faults
of the project's own checks (runs/signoff-2.rst, runs/check-faults.rst). Runs 3 and 4 gave the
same figures. The DRC deck ran on 58 of the die's 289 windows, as the command samples them. Of
the project's own checks, all pass except the RC fit, which misses its spread target (below,
and in `signoff/pending`).

The RTL is frozen at the content of commit f3b64e8. Its synthesis gives 64,925 cells:
8,361 um2 of standard cells and 2,202 um2 of SRAM (runs/synth-1.rst). The 157.5 x 155.5 um core
is sized from these, at 47% utilization after scan replacement. Pending-buffer entry 3 is never
allocated (design review row B1), and it stays: the plan calls for a four-entry buffer whose
fourth entry never fills. A later RTL change needs a reason from a report, a review or a
failing test.

## Targets and results

Figures from route-2 with its hold ECO (configuration of commit db4dcfe, ECO stage of commit
9c4e894; runs/flow-route-2.rst) and the third whole sign-off run (runs/signoff-2.rst), unless
the row names another run.

| Target | Limit | Result | Run |
|---|---|---|---|
| Sustained updates per cycle (uniform random) | at least 4.5 | 4.978 | bench `workload`, commit b142d59 |
| Peak updates per cycle | at least 8.0 | 8.0 | bench `peak`, b142d59 |
| Ingress to SRAM write, no contention | at most 10 cycles | 8 | bench `latency`, b142d59 |
| Setup at SS, 5% OCV, 30 ps uncertainty | no violation | +7.4 ps in sign-off (+3.5 ps in the flow) | route-2 ECO, sign-off run 3 |
| Hold at FF | no violation | +4.9 ps in sign-off and in the flow | route-2 ECO, sign-off run 3 |
| Skew, insertion delay over every `clk` sink | 80 ps, 350 ps | 50.4 ps, 323.6 ps | route-2 ECO, `make check-clock` |
| SLVT share of cells | at most 25% | 0.98% | route-2 ECO, `make check-cells` |
| Static IR drop per rail | at most 3% | VDD 1.29%, VSS 1.34% | route-2 ECO, sign-off run 3 |
| Idle standard-cell power | at most 15% of full load | 2.79% (0.840 of 30.131 mW) | route-2 ECO, `make idle-power` |
| Scan shift through every chain | 16 chains, 15 on `clk` | pass, 711 or 712 flops, chain 15 87, each as stitched | route-2 ECO, `make scan-shift` |
| Utilization at floorplan | 47% | 47.00% on a 157.5 x 155.5 um core (1.01:1) | place-3 |
| Cells | about 50,000 | 64,925 synthesized, 64,775 routed | runs/synth-1.rst, route-2 ECO |
| Mutants caught | 85% and 70% | 27 of 30, 19 of 20 | b142d59 |
| RTL coverage | 90% | 99.79% lines, 99.52% branches | b142d59, also in `make ci` |
| RC fit for pre-route estimation | mean within 5%, 90% of nets within 15% | mean +3.36%, 72.2% within 15% (missed) | route-2 ECO, `make rc-table` |
| Setup margin table, post-CTS against signed-off | within the table's margin | at most 45.4 ps above signed-off (margin 50 ps) | route-2, `make margin-table` |

The runs and their records are in `runs/`, and the recorded sign-off figures in
`runs/signoff.csv`.

## Using it

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff` on the sources (lock, design, bench, mutants, coverage), the flow through placement, `signoff --early` on the placed database, and the floorplan and scan check |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | Flow stages into `build/flow/` |
| `make eco` | Hold repair on the routed database, routed again, final report and GDS in flow variant `eco` (the signed-off layout) |
| `make signoff` | The flow to GDS and the ECO, then the whole `signoff` run and the own checks |
| `make views` | GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF, SDC and the scan chains into `build/views/`, with the cell lists, RC table and margin table in `build/views/setup/` |
| `make rc-table` | The RC fit, written to `flow/fitted_layer_rc.tcl` with its correlation figures |
| `make checks` | The project's own checks: four-state reset, cells and SLVT, clock skew and insertion, scan shift, idle power, RC fit, margin table |
| `make model` | The two Murphi models (needs Debian's `rumur`; outside CI) |

`make signoff` rebuilt the signed-off layout from a clean clone of commit 3be0dda in 94
minutes, equal line for line to route-2 and its ECO, with the same `SIGNOFF PASS` and own-check
figures (runs/rebuild-1.rst). It exits with status 2, from the RC fit.

`.ci/run` installs what it can and runs `make ci`. A clean clone of commit 62ee225 passed it
(rc 0) in 12 minutes, with CI=true and an empty HOME.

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
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | ORFS configuration, technology set-up and Tcl hooks |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Run table and records |

## Open

Every miss stands in `signoff/pending` with its figure. The open items are these:

- The RC fit (`make rc-fit`) misses its target: the fitted per-layer table has a capacitance
  error of +3.36% on average, within 5%, but only 72.2% of the 5,915 nets over 20 um are within
  15%, against 90%. Three fits missed it, and a table fitted on each net's routed lengths
  reaches at most 80.0%: coupling makes up 36% to 66% of a net's extracted capacitance and
  depends on its neighbours, which no per-layer value can know (runs/flow-route-2.rst, "RC fit,
  second version"). The table is handed off in `flow/fitted_layer_rc.tcl`. The flow keeps the
  platform's table, which overestimates these nets by 11.92% on average.
- Setup at SS is met by 7.4 ps in sign-off. The worst path runs from `front_ready[2]` through
  a hold buffer that the ECO put on that input.
- The DRC deck of the command ran on 58 of 289 windows; the other windows were not checked by
  the deck, only by the router's own rules and the command's routing check.
- The SRAM timing view is typical only, so every path that touches an SRAM is an estimate at
  SS and FF.
- Four mutants survive, none seen at the ports (doc/specification.rst), among them entry 3 of
  the pending buffer, which is kept as planned (design review row B1).
