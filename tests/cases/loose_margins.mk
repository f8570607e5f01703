# A table that the layouts of release 1.0, the grade and the derivative all meet, so that the
# margin table's fault fails the check by the planted table alone. Not a table of any flow.
SETUP_MARGIN_PLACE_PS = 300
SETUP_MARGIN_CTS_PS = 200
