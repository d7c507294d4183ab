# Global routing estimate of the placed design

source flow/common.tcl
source [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/settings.tcl"}]

read_db $results/3_placed.odb
set_routing_layers -signal ${signal_layer_bottom}-${signal_layer_top} -clock M4-${signal_layer_top}
# The routing stage's reserve on each layer, so that the estimate reads as that stage's global route would
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15
global_route -verbose -allow_congestion -congestion_report_file $reports/congestion.rpt
