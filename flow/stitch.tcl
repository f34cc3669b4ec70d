source [file join [file dirname [info script]] common.tcl]
open_stage global_place

set scan_tie [[ord::get_db_block] findNet scan_tie_low]
if {$scan_tie ne "NULL"} {
  $scan_tie setDoNotTouch 0
}

# spares first, so that their flops join the chains
source [file join $flow_dir spares.tcl]
source [file join $flow_dir scan_stitch.tcl]

save_stage stitch
