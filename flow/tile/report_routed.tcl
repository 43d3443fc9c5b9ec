source flow/tile/open_clocked.tcl
source flow/common/report_routed.tcl
