# slow and fast corners for the stages from the clock tree on
# the memories were characterized at -55 C, the cells at -40 C
set timing_corners {
  slow slow_1p08V_125C slow_1p08V_125C
  fast fast_1p32V_m40C fast_1p32V_m55C
}
set corner_names [lmap {corner cell_view macro_view} $timing_corners { set corner }]
set rcx_rules $platform_dir/rcx_patterns.rules

# delay cells serve hold repair from the clock tree on
set route_dont_use [lsearch -all -inline -not $dont_use sg13g2_dly*]

# hold into the memories needs the margin; an ECO round on routed wires aims lower
set hold_margin 0.1
set eco_hold_margin 0.03

# sign-off extracts the slow corner with 12% more capacitance than the flow's own extraction,
# which read 0.3 ns worse on the longest broadcast paths, so setup is repaired to that margin
set setup_margin 0.3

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

proc time_extracted {} {
  extract_parasitics -ext_model_file $::rcx_rules
  set spef [file join $::build_dir extracted.spef]
  write_spef $spef
  read_spef $spef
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

proc read_corner_libraries {} {
  define_corners {*}$::corner_names
  foreach {corner cell_view macro_view} $::timing_corners {
    read_liberty -corner $corner [corner_view [list $::platform_dir] sg13g2_stdcell_$cell_view.lib]
    foreach master $::macro_masters {
      read_liberty -corner $corner [corner_view [list $::platform_dir $::sram_dir] ${master}_$macro_view.lib]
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

proc report_stage_timing {stage} {
  set file [open [file join $::build_dir $stage.txt] w]
  foreach corner $::corner_names {
    foreach {check side} {setup -max hold -min} {
      puts $file [format "%-5s %-5s worst %8.3f ns  total %10.3f ns" $corner $check \
        [worst_slack $side -corner $corner] [total_negative_slack $side -corner $corner]]
    }
  }
  close $file
}
