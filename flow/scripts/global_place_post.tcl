source $::env(FLOW_SCRIPTS)/id_place.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
