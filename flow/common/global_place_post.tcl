source $::env(SCH_FLOW)/common/scan_stitch.tcl
source $::env(SCH_FLOW)/common/checks.tcl
