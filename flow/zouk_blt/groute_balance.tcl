# The top's clock balance on routed estimates, ahead of the global route
# stage and in a session of its own: the tree is routed globally, each group
# of registers is padded toward the latest group as at the clock tree stage,
# and the pads are legalised. Pads made in the database within the stage's
# own session left the estimator inconsistent once the design was routed
# again, and repair stopped there (EST-0104); inserted by the resizer, a pad
# in front of a slice's pin crashed the legaliser. The stage reads the
# database written here.
source flow/common/setup.tcl
load_stage cts {SS FF}
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
global_route -congestion_report_file $reports/groute_balance.congestion.rpt -allow_congestion
estimate_parasitics -global_routing
source flow/zouk_blt/trunk.tcl
source flow/zouk_blt/balance.tcl
clock_report $reports/groute_balance_before.clocks.rpt
balance_clocks none fine
detailed_placement
check_placement -verbose
global_connect
write_db $build/cts_balanced.odb
