# Chain 3 broken at its fifth flop.
set scan_fault broken
source tests/cases/scan_fault.tcl
