# Chain 3 inverted at its fifth flop.
set scan_fault inverted
source tests/cases/scan_fault.tcl
