source flow/top/open_clocked.tcl
source flow/common/detail_route.tcl
