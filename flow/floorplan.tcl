source [file join [file dirname [info script]] common.tcl]

foreach lef $lef_files {
  read_lef $lef
}
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $top

# measured areas
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]

# die of the given aspect around a core of whole rows, the rows and tracks in step with the die corner
foreach library [[ord::get_db] getLibs] {
  set row [$library findSite $site]
  if {$row ne "NULL"} {
    break
  }
}
set row_height [microns [$row getHeight]]
set margin_x [expr {ceil($core_margin / $track_pitch_x) * $track_pitch_x}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set a $die_aspect
set b [expr {-2.0 * ($margin_x + $die_aspect * $margin_y)}]
set c [expr {4.0 * $margin_x * $margin_y - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set core_height [expr {round(($die_height - 2.0 * $margin_y) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin_y}]
set die_width [expr {$die_aspect * $die_height}]
set core_width [expr {floor(($die_width - 2.0 * $margin_x) / $track_pitch_x) * $track_pitch_x}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1

set report [open [file join $build_dir floorplan.txt] w]
puts $report [format "cell area      %12.1f um2" $cell_area]
puts $report [format "macro area     %12.1f um2" $macro_area]
puts $report [format "core           %9.2f x %8.2f um" $core_width $core_height]
puts $report [format "die            %9.2f x %8.2f um" $die_width $die_height]
puts $report [format "utilization    %12.2f %%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report

save_stage floorplan
