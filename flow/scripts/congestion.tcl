# Nothing is written back: this global route only maps the congestion.
read_db $::env(PLACED_DB)
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -verbose -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $::env(REPORT_DIR)/place_congestion.rpt
