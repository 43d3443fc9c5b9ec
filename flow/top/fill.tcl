source flow/top/open_clocked.tcl
source flow/common/fill.tcl
