# Written by scripts/margin_table --write: setup slack at each stage less signed-off
# slack, over the worst endpoints at sign-off, rounded up to 5 ps.
SETUP_MARGIN_PLACE_PS = 120
SETUP_MARGIN_CTS_PS = 40
