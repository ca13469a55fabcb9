# Global placement checks

source $::env(FBC_FLOW_DIR)/checks.tcl

check_timing_setup "global placement"
check_macros "global placement"
