source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir route_common.tcl]

# one corner per session, or the fast view takes the slow clock-to-output
set view_corner $::env(HANDOFF_CORNER)
switch $view_corner {
  slow {
    set cell_view slow_1p08V_125C
    set macro_view slow_1p08V_125C
  }
  typ {
    set cell_view typ_1p20V_25C
    set macro_view typ_1p20V_25C
  }
  fast {
    set cell_view fast_1p32V_m40C
    set macro_view fast_1p32V_m55C
  }
}
set handoff_dir [file join $build_dir handoff]
file mkdir $handoff_dir

read_liberty [corner_view [list $platform_dir] sg13g2_stdcell_$cell_view.lib]
foreach master $macro_masters {
  read_liberty [corner_view [list $platform_dir $sram_dir] ${master}_$macro_view.lib]
}
read_db [file join $build_dir final.odb]

# the model's arcs must not carry the port driver of the slow library
set clean_sdc [file join $handoff_dir constraints_$view_corner.sdc]
set output [open $clean_sdc w]
foreach sdc $::env(FLOW_SDC) {
  set input [open $sdc]
  foreach line [split [read $input] "\n"] {
    if {![regexp {^\s*set_driving_cell} $line]} {
      puts $output $line
    }
  }
  close $input
}
close $output
set ::clock_tree_built 1
read_sdc $clean_sdc
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $rcx_rules
write_spef [file join $handoff_dir ${top}_$view_corner.spef]
read_spef [file join $handoff_dir ${top}_$view_corner.spef]
write_timing_model -library_name ${top}_$view_corner [file join $handoff_dir ${top}_$view_corner.lib]

if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $handoff_dir $top.lef]
  write_verilog -remove_cells $fill_cells [file join $handoff_dir $top.v]
  foreach sdc [glob [file join [file dirname $flow_dir] constraints *.sdc]] {
    file copy -force $sdc $handoff_dir
  }
  file copy -force [file join $build_dir final.gds] [file join $handoff_dir $top.gds]
}
