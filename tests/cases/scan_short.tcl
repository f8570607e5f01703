# Chain 3 one flop short at its fifth flop.
set scan_fault short
source tests/cases/scan_fault.tcl
