set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]

set top peridot_mlse
set build_dir [file normalize $::env(FLOW_BUILD)]
file mkdir $build_dir
set_thread_count $thread_count
set stage_start [clock milliseconds]

# macro views, the flow platform's first as at sign-off
proc macro_view {master kind} {
  set name [expr {$kind eq "lef" ? "$master.lef" : "${master}_$::corner.lib"}]
  foreach folder [list $::platform_dir $::sram_dir] {
    set path [file join $folder $kind $name]
    if {[file exists $path]} {
      return $path
    }
  }
  error "no $kind view of $master"
}

set macro_masters [list $bank_master $buffer_master $traceback_master]
set lef_files [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
set lib_files [list $platform_dir/lib/sg13g2_stdcell_$corner.lib]
foreach master $macro_masters {
  lappend lef_files [macro_view $master lef]
  lappend lib_files [macro_view $master lib]
}

proc read_libraries {} {
  foreach lib $::lib_files {
    read_liberty $lib
  }
}

proc read_constraints {} {
  foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
  }
}

proc open_stage {stage} {
  read_libraries
  read_db [file join $::build_dir $stage.odb]
}

proc save_stage {stage} {
  write_db [file join $::build_dir $stage.odb]
  write_def [file join $::build_dir $stage.def]
  set seconds [expr {([clock milliseconds] - $::stage_start) / 1000.0}]
  set file [open [file join $::build_dir $stage.seconds] w]
  puts $file $seconds
  close $file
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc row_height {} {
  set row [lindex [[ord::get_db_block] getRows] 0]
  return [microns [[$row getSite] getHeight]]
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# the survivor or engine number is the last number in the path up to the given name
proc path_index {name pattern} {
  if {![regexp -indices -- $pattern $name found]} {
    return -1
  }
  set numbers [regexp -all -inline {\d+} [string range $name 0 [lindex $found 1]]]
  if {[llength $numbers] == 0} {
    return -1
  }
  return [scan [lindex $numbers end] %d]
}

# centre column and the four stack slots of each half
proc floorplan_geometry {} {
  lassign [core_box] x0 y0 x1 y1
  set site_width $::track_pitch_x
  set middle [expr {($x0 + $x1) / 2.0}]
  set column_x0 [snap [expr {$middle - $::column_width / 2.0}] $site_width]
  set column_x1 [snap [expr {$middle + $::column_width / 2.0}] $site_width]
  set bank [[ord::get_db] findMaster $::bank_master]
  set stack_width [microns [$bank getWidth]]
  set bank_height [microns [$bank getHeight]]
  set stack_height [expr {2 * $bank_height + $::stack_channel}]
  if {$y1 - $y0 < 2 * $stack_height} {
    error "core height [expr {$y1 - $y0}] um is too small for two bank stacks"
  }
  set slots {}
  foreach {half_x0 half_x1} [list $x0 $column_x0 $column_x1 $x1] {
    set pitch [expr {($half_x1 - $half_x0 - $stack_width) / 3.0}]
    if {2 * $pitch < $stack_width} {
      error "half width [expr {$half_x1 - $half_x0}] um is too small for two bank stacks on each edge"
    }
    for {set k 0} {$k < 4} {incr k} {
      lappend slots [expr {floor(($half_x0 + $k * $pitch) / $site_width) * $site_width}]
    }
  }
  return [dict create x0 $x0 y0 $y0 x1 $x1 y1 $y1 column_x0 $column_x0 column_x1 $column_x1 \
    stack_width $stack_width bank_height $bank_height stack_height $stack_height slots $slots]
}
