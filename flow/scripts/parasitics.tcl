# Layers and vias that the fit leaves out keep the platform's values.
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(SUTTON_LAYER_RC)
