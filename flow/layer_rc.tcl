# Written by scripts/rc_fit: per-layer R (kohm/um) and C (fF/um) for
# estimation from the global route, fitted to OpenRCX on the signed-off layout.
# Nets over 20 um: capacitance error mean +3.36% (limit 5%), 72.2% of 5915 nets within 15% (need 90%).
# A table fitted on routed lengths reaches 80.0% within 15%.
set_layer_rc -layer M2 -resistance 6.71359e-02 -capacitance 1.39653e-01
set_layer_rc -layer M3 -resistance 3.87976e-02 -capacitance 1.52353e-01
set_layer_rc -layer M4 -resistance 2.33700e-02 -capacitance 1.88984e-01
set_layer_rc -layer M5 -resistance 2.30607e-02 -capacitance 1.74037e-01
set_layer_rc -layer M6 -resistance 1.77588e-02 -capacitance 1.60700e-01
set_layer_rc -layer M7 -resistance 1.87763e-02 -capacitance 1.88727e-01
set_wire_rc -signal -resistance 3.77233e-02 -capacitance 1.62280e-01
set_wire_rc -clock -resistance 4.24480e-02 -capacitance 1.57894e-01
