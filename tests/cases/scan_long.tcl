# Chain 3 one flop long at its fifth flop.
set scan_fault long
source tests/cases/scan_fault.tcl
