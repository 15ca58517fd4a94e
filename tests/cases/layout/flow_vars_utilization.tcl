source [file join [file dirname [info script]] flow_vars.tcl]
set env(CORE_UTILIZATION) "52"
