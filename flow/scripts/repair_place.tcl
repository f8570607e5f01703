# ORFS leaves setup repair to the clock tree stage; the placed design is held to its slack
# here, before legalization. SLVT enters the design only through this and later repair.
estimate_parasitics -placement
repair_timing_helper -setup
