# Global routing estimate of the placed design

source flow/common.tcl
source flow/settings.tcl

read_db $results/3_placed.odb
set_routing_layers -signal ${signal_layer_bottom}-${signal_layer_top} -clock M4-${signal_layer_top}
global_route -verbose -allow_congestion -congestion_report_file $reports/congestion.rpt
