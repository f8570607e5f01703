# Stepping B1 sutton_rlx_b1: B0's layout with CLEAR keeping the events of its edge, made from B0's
# spare cells by a metal-only change (make GRADE=b1).
include = "signoff/sutton_rlx_b1.limits.toml"
design = "design_b1.json"

[files]
synth = "build/flow/results/asap7/sutton_rlx/base_b1/1_2_yosys.v"
odb = "build/flow/results/asap7/sutton_rlx/eco_b1/6_final.odb"
gds = "build/flow/results/asap7/sutton_rlx/eco_b1/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
lib = { slow = "build/flow/tech/fakeregfile_128x64.lib", typical = "build/flow/tech/fakeregfile_128x64.lib", fast = "build/flow/tech/fakeregfile_128x64.lib" }
model = ["tb/sutton_tb_pkg.sv", "tb/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops and are stitched after placement"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level", "u_regs.acknowledge_level"]
reason = "the four-phase register handshake: each level crosses through a two-flop sutton_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_address", "u_reg_port.request_data", "u_reg_port.request_write"]
reason = "held stable by the front end while its request level is high; the core reads them only once the synchronized level has risen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
to = ["u_reg_port.reg_rdata"]
reason = "held by the core while its acknowledge level is high; the front end captures it only once the synchronized level has risen"

# FROZEN LAYOUT
# A metal-only change: the same cells in the same places, fill too, and the power straps on M8
# and M9 with their vias, against B0's final database.
[frozen]
start = "build/flow/results/asap7/sutton_rlx/eco_b0/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["M8", "V8", "M9"]

# FAULTS OF THE PROJECT'S OWN CHECKS
# The checks that B1 runs against its own sources, netlists or layout, each seen to fail on B1's
# files.
# The margin table has no fault here: B1's layout keeps release 1.0's placement and tree, so
# the check fails as missed.
[[fault]]
name = "stale_b1_rtl"
build = "sed -i 's/524C_5803/524C_5804/' rtl_b1/sutton_regs.sv"
command = "make b1-sources"
says = "B1_SOURCES FAIL"

[[fault]]
name = "clear_drops_misrouted"
build = "patch --quiet rtl_b1/sutton_regs.sv tests/mutants/regs_b1_misrouted_clear_zero.patch"
command = "make regs-unit-b1"
says = "REGS_UNIT FAIL"

[[fault]]
name = "wrong_patch"
build = "sed -i 's/^misrouted_sum_2 = INV(A=u_regs\\/_0013_)/misrouted_sum_2 = INV(A=u_regs\\/_0012_)/' flow/b1/clear_keeps_events.eco"
command = "make GRADE=b1 eco-layout"
says = "ECO_PROOF FAIL"
needs = ["build/flow/tech/tech.mk", "build/flow/tech/fakeregfile_128x64.lib", "build/flow/results/asap7/sutton_rlx/base_b0/1_synth.odb", "build/flow/results/asap7/sutton_rlx/base_b1/1_synth.odb", "build/flow/results/asap7/sutton_rlx/eco_b0/6_final.odb", "build/flow/results/asap7/sutton_rlx/eco_b0/6_final.spef", "build/flow/results/asap7/sutton_rlx/eco_b0/6_final.sdc"]

[[fault]]
name = "spare_unlisted"
build = "sed -i '0,/^used /{/^used /d}' build/b1_eco/spares_used.txt"
command = "make GRADE=b1 spare-inventory"
says = "SPARE_INVENTORY FAIL"
needs = ["build/b1_eco/spares_used.txt", "build/flow/results/asap7/sutton_rlx/eco_b1/6_final.odb"]

[[fault]]
name = "ready_without_reset"
patch = "tests/faults/ready_without_reset.patch"
command = "make GRADE=b1 xcheck"
says = "XCHECK FAIL"

[[fault]]
name = "late_sram_clock"
build = "ODB_FILE=build/flow/results/asap7/sutton_rlx/eco_b1/6_final.odb openroad -no_init -exit tests/cases/late_sram_clock.tcl"
command = "make GRADE=b1 check-clock"
says = "CLOCK_REPORT FAIL"
needs = ["build/flow/results/asap7/sutton_rlx/eco_b1/6_final.odb", "build/flow/results/asap7/sutton_rlx/eco_b1/6_final.spef"]

[[fault]]
name = "slvt_swap"
build = "ODB_FILE=build/flow/results/asap7/sutton_rlx/eco_b1/6_final.odb openroad -no_init -exit tests/cases/slvt_swap.tcl"
command = "make GRADE=b1 check-cells"
says = "CELL_REPORT FAIL"
needs = ["build/flow/results/asap7/sutton_rlx/eco_b1/6_final.odb", "build/flow/results/asap7/sutton_rlx/eco_b1/6_final.spef"]

[[fault]]
name = "gates_open"
build = "ODB_FILE=build/flow/results/asap7/sutton_rlx/eco_b1/6_final.odb openroad -no_init -exit tests/cases/gates_open.tcl"
command = "make GRADE=b1 idle-power"
says = "IDLE_POWER FAIL"
needs = ["build/flow/results/asap7/sutton_rlx/eco_b1/6_final.odb", "build/flow/results/asap7/sutton_rlx/eco_b1/6_final.spef"]

[[fault]]
name = "scan_broken"
build = "ODB_FILE=build/flow/results/asap7/sutton_rlx/eco_b1/6_final.odb openroad -no_init -exit tests/cases/scan_broken.tcl"
command = "make GRADE=b1 scan-shift"
says = "SCAN_SHIFT FAIL"
needs = ["build/flow/results/asap7/sutton_rlx/eco_b1/6_final.odb", "build/flow/results/asap7/sutton_rlx/eco_b1/6_final.spef"]

