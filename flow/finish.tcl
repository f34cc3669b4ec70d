source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir route_common.tcl]
open_corner_stage eco_timing
read_constraints_after_tree
source [file join $platform_dir setRC.tcl]

# plain fill cells only, since decap cells break Metal1 spacing on this kit
filler_placement $fill_cells
global_connect
check_placement -verbose

set drc_file [file join $build_dir final_drc.rpt]
drt::check_drc -output_file $drc_file
set antenna_count [check_antennas -report_file [file join $build_dir final_antenna.rpt]]

# a net that bears the name of an instance reads as that instance in Verilog
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "finish: $renamed nets renamed apart from their instances"

write_db [file join $build_dir final.odb]
write_def [file join $build_dir final.def]
write_verilog -remove_cells $fill_cells [file join $build_dir final.v]
set file [open [file join $build_dir final.seconds] w]
puts $file [expr {([clock milliseconds] - $stage_start) / 1000.0}]
close $file

# summary of the final layout, extracted
time_extracted
report_stage_timing final
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $fill_cells} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set markers 0
if {[file exists $drc_file]} {
  set channel [open $drc_file]
  set markers [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}
set die [$block getDieArea]
set summary [open [file join $build_dir final.txt] a]
puts $summary [format "cells %d, cell area %.0f um2, die %.0f um2" $cells $cell_area \
  [expr {[microns [$die dx]] * [microns [$die dy]]}]]
puts $summary "router markers $markers, antenna violations $antenna_count"
close $summary
