# Written by scripts/margin_table --write from route-lp (release 1.2): setup slack at each stage
# less signed-off slack, over the worst endpoints at sign-off, rounded up to 5 ps. Frozen:
# later runs are checked against it.
SETUP_MARGIN_PLACE_PS = 120
SETUP_MARGIN_CTS_PS = 40
