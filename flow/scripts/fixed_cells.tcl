source $::env(FLOW_SCRIPTS)/boundary_place.tcl
source $::env(FLOW_SCRIPTS)/spare_place.tcl
source $::env(FLOW_SCRIPTS)/decap_floor.tcl
