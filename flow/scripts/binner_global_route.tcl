# Top after global routing: port register clocks, then antenna repair

source $::env(FLOW_SCRIPTS)/binner_port_clocks.tcl
source $::env(FLOW_SCRIPTS)/post_global_route.tcl
