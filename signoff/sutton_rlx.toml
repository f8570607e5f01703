include = "signoff/sutton_rlx.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/sutton_rlx/base/1_2_yosys.v"
odb = "build/flow/results/asap7/sutton_rlx/eco/6_final.odb"
gds = "build/flow/results/asap7/sutton_rlx/eco/6_final.gds"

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
[[fault]]
name = "ready_without_reset"
patch = "tests/faults/ready_without_reset.patch"
command = "scripts/xcheck.sh"
says = "XCHECK FAIL"

[[fault]]
name = "rotated_macro"
build = "openroad -no_init -exit tests/cases/rotated_macro.tcl"
command = "make check-floorplan"
says = "FAIL macro orientation"
needs = ["build/flow/results/asap7/sutton_rlx/base/3_place.odb", "build/flow/results/asap7/sutton_rlx/base/2_floorplan.odb"]

[[fault]]
name = "slvt_swap"
build = "openroad -no_init -exit tests/cases/slvt_swap.tcl"
command = "make check-cells"
says = "CELL_REPORT FAIL"
needs = ["build/flow/results/asap7/sutton_rlx/eco/6_final.odb", "build/flow/results/asap7/sutton_rlx/eco/6_final.spef"]

[[fault]]
name = "late_sram_clock"
build = "openroad -no_init -exit tests/cases/late_sram_clock.tcl"
command = "make check-clock"
says = "CLOCK_REPORT FAIL"
needs = ["build/flow/results/asap7/sutton_rlx/eco/6_final.odb", "build/flow/results/asap7/sutton_rlx/eco/6_final.spef"]

[[fault]]
name = "gates_open"
build = "openroad -no_init -exit tests/cases/gates_open.tcl"
command = "make idle-power"
says = "IDLE_POWER FAIL"
needs = ["build/flow/results/asap7/sutton_rlx/eco/6_final.odb", "build/flow/results/asap7/sutton_rlx/eco/6_final.spef"]

[[fault]]
name = "scan_short"
build = "openroad -no_init -exit tests/cases/scan_short.tcl"
command = "make scan-shift"
says = "SCAN_SHIFT FAIL"
needs = ["build/flow/results/asap7/sutton_rlx/eco/6_final.odb", "build/flow/results/asap7/sutton_rlx/eco/6_final.spef"]

[[fault]]
name = "scan_broken"
build = "openroad -no_init -exit tests/cases/scan_broken.tcl"
command = "make scan-shift"
says = "SCAN_SHIFT FAIL"
needs = ["build/flow/results/asap7/sutton_rlx/eco/6_final.odb", "build/flow/results/asap7/sutton_rlx/eco/6_final.spef"]

[[fault]]
name = "scan_inverted"
build = "openroad -no_init -exit tests/cases/scan_inverted.tcl"
command = "make scan-shift"
says = "SCAN_SHIFT FAIL"
needs = ["build/flow/results/asap7/sutton_rlx/eco/6_final.odb", "build/flow/results/asap7/sutton_rlx/eco/6_final.spef"]

[[fault]]
name = "scan_long"
build = "openroad -no_init -exit tests/cases/scan_long.tcl"
command = "make scan-shift"
says = "SCAN_SHIFT FAIL"
needs = ["build/flow/results/asap7/sutton_rlx/eco/6_final.odb", "build/flow/results/asap7/sutton_rlx/eco/6_final.spef"]

# The frozen table is missed by this layout (signoff/pending), so the fault is planted in a
# table that the layout meets.
[[fault]]
name = "tight_margins"
build = "cp tests/cases/tight_margins.mk tests/cases/loose_margins.mk"
command = "make margin-table MARGIN_TABLE_FILE=tests/cases/loose_margins.mk"
says = "MARGIN_TABLE FAIL"
needs = ["build/flow/results/asap7/sutton_rlx/base/3_place.odb", "build/flow/results/asap7/sutton_rlx/base/4_cts.odb", "build/flow/results/asap7/sutton_rlx/eco/6_final.odb", "build/flow/results/asap7/sutton_rlx/eco/6_final.spef"]
