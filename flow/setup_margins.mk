# Written by scripts/margin_table --write from route-3 (release 1.0): setup slack at each stage
# less signed-off slack, over the worst endpoints at sign-off, rounded up to 5 ps. Frozen:
# later runs are checked against it.
SETUP_MARGIN_PLACE_PS = 85
SETUP_MARGIN_CTS_PS = 35
