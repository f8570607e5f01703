include = "signoff/sutton_rlx.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/sutton_rlx/base/1_2_yosys.v"
odb = "build/flow/results/asap7/sutton_rlx/base/6_final.odb"
gds = "build/flow/results/asap7/sutton_rlx/base/6_final.gds"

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
needs = ["build/flow/results/asap7/sutton_rlx/base/3_place.odb"]
