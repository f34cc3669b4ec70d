# slow and fast corners for the stages from the clock tree on
# the memories were characterized at -55 C, the cells at -40 C
set timing_corners {
  slow slow_1p08V_125C slow_1p08V_125C
  fast fast_1p32V_m40C fast_1p32V_m55C
}
set corner_names [lmap {corner cell_view macro_view} $timing_corners { set corner }]

# extraction as at sign-off: the kit's rules, the technology LEF's cut resistances, and the slow
# corner timed on 12% more wire capacitance (max RC), the fast one on 12% less (min RC)
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set corner_capacitance {slow 1.12 fast 0.88}

# delay cells serve hold repair from the clock tree on
set route_dont_use [lsearch -all -inline -not $dont_use sg13g2_dly*]

# hold into the memories needs the margin; an ECO round on routed wires aims lower
set hold_margin 0.1
set eco_hold_margin 0.03

# Estimates before detailed routing know neither the LEF's cut resistances nor the 12% of max RC,
# and read the longest broadcast paths 0.3 to 0.55 ns better than extraction, so setup is repaired
# to a margin there. The ECO round times extracted wires as sign-off does and keeps little in hand.
set setup_margin 0.3
set eco_setup_margin 0.1

# least slack on global routes from which detailed routing is worth starting, 1% of the period
set route_setup_floor -0.08
set route_hold_floor -0.02

# fill without decap cells
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# share of global routing capacity held back on each layer
set route_adjustments {Metal2 0.3 Metal3 0.0 Metal4 0.0 Metal5 0.0}

if {[info exists ::env(FLOW_THREADS)]} {
  set_thread_count $::env(FLOW_THREADS)
}

# plain forms of the steps that the layout tool in use may do better; tools/ replaces them

# a tree builder that cannot make skew on purpose leaves the memory inputs to hold repair
proc lead_clock_pins {pins lead} {
  puts "clock tree: [llength $pins] memory clock pins take no lead from this tree builder"
}

proc clock_tree_options {skew} {
  return {}
}

proc corner_view {folder_list name} {
  foreach folder $folder_list {
    set path [file join $folder lib $name]
    if {[file exists $path]} {
      return $path
    }
  }
  error "no Liberty view $name"
}

# Some memory views give an output's load limit in farads, in a library counted in pF, which the
# timer reads as no load at all. A copy in the build folder gives it in pF, as sign-off reads it.
proc picofarad_view {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp -nocase {capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)} $text]} {
    return $path
  }
  set pieces {}
  set start 0
  foreach {match value} [regexp -all -inline -indices {max_capacitance\s*:\s*"?([-+0-9.eE]+)"?\s*;} $text] {
    set limit [string range $text {*}$value]
    if {$limit > 0.0 && $limit < 1e-6} {
      lappend pieces [string range $text $start [expr {[lindex $match 0] - 1}]] "max_capacitance : [expr {$limit * 1e12}] ;"
      set start [expr {[lindex $match 1] + 1}]
    }
  }
  if {![llength $pieces]} {
    return $path
  }
  lappend pieces [string range $text $start end]
  set copy [file join $::build_dir liberty [file tail $path]]
  file mkdir [file dirname $copy]
  set channel [open $copy w]
  puts -nonewline $channel [join $pieces ""]
  close $channel
  return $copy
}

proc read_corner_libraries {} {
  define_corners {*}$::corner_names
  foreach {corner cell_view macro_view} $::timing_corners {
    read_liberty -corner $corner [corner_view [list $::platform_dir] sg13g2_stdcell_$cell_view.lib]
    foreach master $::macro_masters {
      read_liberty -corner $corner [picofarad_view [corner_view [list $::platform_dir $::sram_dir] ${master}_$macro_view.lib]]
    }
  }
}

proc open_corner_stage {stage} {
  read_corner_libraries
  read_db [file join $::build_dir $stage.odb]
}

# after a tree, port budgets follow the mean arrival at the registers
proc read_constraints_after_tree {} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
}

set hooks [file join [file dirname $flow_dir] tools layout_hooks.tcl]
if {[file exists $hooks]} {
  source $hooks
}

# the platform's RC script writes its estimate values for the cuts into the database, a tenth
# of the LEF's, so extraction first takes the LEF's values back
proc technology_cut_resistances {} {
  set resistances [dict create]
  set channel [open [lindex $::lef_files 0]]
  set layer ""
  set cut 0
  while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {[^\s;]+} $line]
    switch -- [lindex $words 0] {
      LAYER {
        set layer [lindex $words 1]
        set cut 0
      }
      TYPE {
        set cut [expr {$layer ne "" && [lindex $words 1] eq "CUT"}]
      }
      RESISTANCE {
        if {$cut && [string is double -strict [lindex $words 1]]} {
          dict set resistances $layer [lindex $words 1]
        }
      }
      END {
        set layer ""
        set cut 0
      }
    }
  }
  close $channel
  if {![dict size $resistances]} {
    error "no cut resistance in [lindex $::lef_files 0]"
  }
  return $resistances
}

proc time_extracted {} {
  set tech [ord::get_db_tech]
  dict for {layer ohms} [technology_cut_resistances] {
    [$tech findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::rcx_rules
  set spef [file join $::build_dir extracted.spef]
  write_spef $spef

  # one copy a corner, with the capacitance unit scaled
  foreach {corner scale} $::corner_capacitance {
    set source [open $spef]
    set target [open [file join $::build_dir extracted_$corner.spef] w]
    set scaled 0
    while {!$scaled && [gets $source line] >= 0} {
      if {[string match {\*C_UNIT *} $line]} {
        lassign $line keyword value unit
        set line "*C_UNIT [expr {$value * $scale}] $unit"
        set scaled 1
      }
      puts $target $line
    }
    if {!$scaled} {
      error "no capacitance unit in $spef"
    }
    fcopy $source $target
    close $source
    close $target
    read_spef -corner $corner [file join $::build_dir extracted_$corner.spef]
    file delete [file join $::build_dir extracted_$corner.spef]
  }
}

# The timer gives a net that set_case_analysis holds an ideal edge, while sign-off reads the real
# slew of the scan enable tree, so limits are checked and repaired with the SDC's case ports free.
proc case_ports {} {
  set ports [dict create]
  foreach sdc $::env(FLOW_SDC) {
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    foreach {line value names} [regexp -all -inline -line {^\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $text] {
      foreach name $names {
        dict set ports $name $value
      }
    }
  }
  return $ports
}

proc with_case_ports_free {script} {
  set ports [case_ports]
  dict for {port value} $ports {
    unset_case_analysis [get_ports $port]
  }
  set code [catch {uplevel 1 $script} result]
  dict for {port value} $ports {
    set_case_analysis $value [get_ports $port]
  }
  return -code $code $result
}

# A limit counts as missed once a pin comes within 5% of it, because sign-off's extraction reads
# slews up to 1% apart from the flow's. The list of misses is returned.
set limit_share 0.95

proc report_stage_timing {stage} {
  set misses {}
  set file [open [file join $::build_dir $stage.txt] w]
  foreach corner $::corner_names {
    foreach {check side} {setup -max hold -min} {
      set worst [worst_slack $side -corner $corner]
      puts $file [format "%-5s %-5s worst %8.3f ns  total %10.3f ns" $corner $check \
        $worst [total_negative_slack $side -corner $corner]]
      if {$worst < 0.0} {
        lappend misses "$check at $corner"
      }
    }
  }

  # slew, capacitance and fanout limits, each violator listed in STAGE_limits_CORNER.rpt
  with_case_ports_free {
    foreach corner $::corner_names {
      set report [file join $::build_dir ${stage}_limits_$corner.rpt]
      set counts {}
      set violators {}
      foreach kind {slew capacitance fanout} {
        report_check_types -max_$kind -violators -corner $corner -digits 3 > $report
        set channel [open $report]
        set text [read $channel]
        close $channel
        lappend counts [regexp -all {\(VIOLATED\)} $text]
        append violators $text
      }
      set channel [open $report w]
      puts -nonewline $channel $violators
      close $channel
      set line [format "%-5s limits slew violations %d, capacitance violations %d, fanout violations %d" $corner {*}$counts]
      foreach kind {slew capacitance fanout} count $counts {
        if {$count} {
          lappend misses "$count $kind violations at $corner"
        }
      }

      foreach kind {slew capacitance} {
        report_check_types -max_$kind -corner $corner -digits 3 > $report.worst
        set channel [open $report.worst]
        set worst [regexp -inline -line {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+-?[\d.]+ \(} [read $channel]]
        close $channel
        file delete $report.worst
        if {![llength $worst]} {
          error "no worst $kind in the report at $corner"
        }
        lassign $worst row pin limit value
        append line ", worst $kind $value of $limit at $pin"
        if {$value > $::limit_share * $limit} {
          lappend misses "$kind within [expr {round(100 * (1 - $::limit_share))}]% of its limit at $corner"
        }
      }
      puts $file $line
    }
  }
  close $file
  return $misses
}
