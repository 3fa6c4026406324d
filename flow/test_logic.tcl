source [file join $::env(FLOW_DIR) spares.tcl]
source [file join $::env(FLOW_DIR) stitch.tcl]
