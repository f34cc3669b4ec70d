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

# engines in the netlist, counted once by the engine number in the instance paths
proc engine_count {} {
  if {![info exists ::engine_total]} {
    set numbers {}
    foreach inst [[ord::get_db_block] getInsts] {
      set engine [path_index [$inst getName] {u_engine[^./]*}]
      if {$engine >= 0} {
        dict set numbers $engine 1
      }
    }
    set ::engine_total [dict size $numbers]
    if {$::engine_total ni {4 8}} {
      error "found $::engine_total engines, the floorplan serves 4 or 8"
    }
  }
  return $::engine_total
}

# centre column and one stack slot per survivor
# At four engines each engine has a column with survivor 2e on the north edge and 2e+1 on the
# south edge, and the two columns of a half leave equal gaps at the core edge, between them and
# at the centre column. At eight engines the four survivors of a half alternate between the edges
# on a pitch that puts the first flush with the core edge and the last against the centre column.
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
  set engines [engine_count]
  set columns [expr {$engines / 2}]
  set slots {}
  set engine_x {}
  foreach {half_x0 half_x1} [list $x0 $column_x0 $column_x1 $x1] {
    set half [expr {$half_x1 - $half_x0}]
    if {$engines == 4} {
      set gap [expr {($half - $columns * $stack_width) / ($columns + 1.0)}]
      set pitch [expr {$stack_width + $gap}]
      set start [expr {$half_x0 + $gap}]
    } else {
      set pitch [expr {($half - $stack_width) / ($columns - 1.0)}]
      set gap [expr {2 * $pitch - $stack_width}]
      set start $half_x0
    }
    if {$gap < 0} {
      error "half width $half um is too small for the bank stacks of $engines engines"
    }
    for {set k 0} {$k < $columns} {incr k} {
      set x [expr {floor(($start + $k * $pitch) / $site_width) * $site_width}]
      lappend engine_x [expr {$x + $stack_width / 2.0}]
      foreach survivor_of_engine [lrepeat [expr {8 / $engines}] $x] {
        lappend slots $survivor_of_engine
      }
    }
  }
  return [dict create x0 $x0 y0 $y0 x1 $x1 y1 $y1 column_x0 $column_x0 column_x1 $column_x1 \
    stack_width $stack_width bank_height $bank_height stack_height $stack_height slots $slots \
    engines $engines engine_x $engine_x]
}
