source [file join [file dirname [info script]] flow_vars.tcl]
set env(MAX_ROUTING_LAYER) "M8"
