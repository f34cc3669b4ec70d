source [file join [file dirname [info script]] common.tcl]
open_stage pins

# scan flops go in before the power grid is built
source [file join $flow_dir scan_swap.tcl]

save_stage scan
