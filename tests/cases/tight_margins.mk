# A post-CTS margin below the optimism of every level's layout, which the margin table must
# reject.
SETUP_MARGIN_PLACE_PS = 160
SETUP_MARGIN_CTS_PS = 10
