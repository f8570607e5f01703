# Stepping B0 sutton_rlx_b0: release 1.0's layout with saturating event counters patched in by
# an ECO, and spare-cell groups (make GRADE=b0).
include = "signoff/sutton_rlx_b0.limits.toml"
design = "design_b0.json"

[files]
synth = "build/flow/results/asap7/sutton_rlx/base_b0/1_2_yosys.v"
odb = "build/flow/results/asap7/sutton_rlx/eco_b0/6_final.odb"
gds = "build/flow/results/asap7/sutton_rlx/eco_b0/6_final.gds"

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

# FAULTS OF THE PROJECT'S OWN CHECKS

# FROZEN LAYOUT
[frozen]
start = "build/flow/results/asap7/sutton_rlx/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_regs._*"]
reason = "the patch removes only synthesized gates of the register block whose every load lay in the changed cones (111 in the ECO stage's report), and the stage stops before it removes any other cell; no start cell moves (cells_moved 0)"

# FAULTS OF THE PROJECT'S OWN CHECKS
# The checks that B0 runs against its own sources, netlists or layout, each seen to fail on B0's
# files.
# The margin table has no fault here: B0's layout keeps release 1.0's placement and tree, so
# the check fails as missed.
[[fault]]
name = "stale_b0_rtl"
build = "sed -i 's/524C_5802/524C_5803/' rtl_b0/sutton_regs.sv"
command = "make b0-sources"
says = "B0_SOURCES FAIL"

[[fault]]
name = "saturating_carry_inverted"
build = "patch --quiet rtl_b0/sutton_regs.sv tests/mutants/regs_b0_misrouted_carry_inverted.patch"
command = "make regs-unit"
says = "REGS_UNIT FAIL"

[[fault]]
name = "unexpected_change"
build = "sed -i \"s| 'u_regs/dropped_count[*]'||\" Makefile"
command = "make -B GRADE=b0 b0-patch"
says = "ECO_CONES FAIL"
needs = ["build/flow/results/asap7/sutton_rlx/base/1_synth.odb", "build/flow/results/asap7/sutton_rlx/base_b0/1_synth.odb", "build/flow/results/asap7/sutton_rlx/eco/6_final.odb"]

[[fault]]
name = "spare_untied"
build = "ODB_FILE=build/flow/results/asap7/sutton_rlx/eco_b0/6_final.odb openroad -no_init -exit tests/cases/spare_untied.tcl"
command = "make GRADE=b0 spare-inventory"
says = "SPARE_INVENTORY FAIL"
needs = ["build/flow/results/asap7/sutton_rlx/eco_b0/6_final.odb"]

[[fault]]
name = "ready_without_reset"
patch = "tests/faults/ready_without_reset.patch"
command = "make GRADE=b0 xcheck"
says = "XCHECK FAIL"

[[fault]]
name = "late_sram_clock"
build = "ODB_FILE=build/flow/results/asap7/sutton_rlx/eco_b0/6_final.odb openroad -no_init -exit tests/cases/late_sram_clock.tcl"
command = "make GRADE=b0 check-clock"
says = "CLOCK_REPORT FAIL"
needs = ["build/flow/results/asap7/sutton_rlx/eco_b0/6_final.odb", "build/flow/results/asap7/sutton_rlx/eco_b0/6_final.spef"]

[[fault]]
name = "slvt_swap"
build = "ODB_FILE=build/flow/results/asap7/sutton_rlx/eco_b0/6_final.odb openroad -no_init -exit tests/cases/slvt_swap.tcl"
command = "make GRADE=b0 check-cells"
says = "CELL_REPORT FAIL"
needs = ["build/flow/results/asap7/sutton_rlx/eco_b0/6_final.odb", "build/flow/results/asap7/sutton_rlx/eco_b0/6_final.spef"]

[[fault]]
name = "gates_open"
build = "ODB_FILE=build/flow/results/asap7/sutton_rlx/eco_b0/6_final.odb openroad -no_init -exit tests/cases/gates_open.tcl"
command = "make GRADE=b0 idle-power"
says = "IDLE_POWER FAIL"
needs = ["build/flow/results/asap7/sutton_rlx/eco_b0/6_final.odb", "build/flow/results/asap7/sutton_rlx/eco_b0/6_final.spef"]

[[fault]]
name = "scan_broken"
build = "ODB_FILE=build/flow/results/asap7/sutton_rlx/eco_b0/6_final.odb openroad -no_init -exit tests/cases/scan_broken.tcl"
command = "make GRADE=b0 scan-shift"
says = "SCAN_SHIFT FAIL"
needs = ["build/flow/results/asap7/sutton_rlx/eco_b0/6_final.odb", "build/flow/results/asap7/sutton_rlx/eco_b0/6_final.spef"]

