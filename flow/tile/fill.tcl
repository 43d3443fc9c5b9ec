source flow/tile/open_clocked.tcl
source flow/common/fill.tcl
