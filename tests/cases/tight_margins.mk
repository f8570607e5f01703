# A post-CTS margin below the 45.4 ps that the signed-off layout needs, which the margin table
# must reject.
SETUP_MARGIN_PLACE_PS = 160
SETUP_MARGIN_CTS_PS = 10
