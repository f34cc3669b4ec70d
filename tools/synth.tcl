# called with the output folder, the thread count, the constraint files as one word, and the sources
lassign $argv out threads sdc_files
set sources [lrange $argv 3 end]
set top peridot_mlse
set macros {
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out

set_thread_count $threads

# libraries, standard cells first for the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# the kit flow's exclusions, pads, and the scan flops that layout swaps in
set_dont_use -quiet {
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
  sg13g2_sdf*
  sg13g2_IOPad*
  sg13g2_antennanp
  sg13g2_dly*
}
set_tie_cells -per_port -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers keep their names and polarity so that each pairs with the rtl
set_design_rules -same_polarity -keep_cells
set_register_policy keep
set_keep_registers

# the units keep their names and borders, so that the report and the layout's guides find their cells.
# Every engine is a variant of its own, by its index (names beyond ENGINES match nothing and are passed
# over). The multiply-accumulate inside an engine is flattened
# for timing, and the apb bridge and the registers so that the crossing constraints find their registers
# under the flat names of the layout.
set units {u_acs u_reciprocal u_scheduler u_traceback u_input_buffer}
for {set engine 0} {$engine < 8} {incr engine} {
  lappend units g_engine\[$engine\].u_engine
}
set_keep_hierarchy -as_named [lmap unit $units { string cat $unit /cell }]

set_reset_inputs {rst_n apb_presetn}

read_rtl -top $top -ignore_assertions {*}$sources
foreach sdc $sdc_files {
  read_sdc -read_dir /opt/signoff $sdc
}

synthesize -effort high -stages $out/stages

write_netlist -flat -paths $out/$top.v
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types -violators > $out/design_rules.txt
write_register_record -flat $out/registers.tsv

# cells and area by unit: logic without buffers and ties, flip-flops apart
proc unit_of {name} {
  set parts [split $name ./]
  if {[llength $parts] < 2} {
    return (top)
  }
  if {[string match g_* [lindex $parts 0]] && [llength $parts] > 2} {
    return [join [lrange $parts 0 1] .]
  }
  return [lindex $parts 0]
}

set totals [dict create]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set area [get_property $cell area]
  set unit [unit_of [get_full_name $cell]]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    set kind macro
  } elseif {[string match sg13g2_*df* $master] || [string match {sg13g2_dl[hl]*} $master]} {
    set kind flop
  } elseif {[get_property $cell is_buffer] || [string match sg13g2_tie* $master]} {
    set kind buffer
  } else {
    set kind logic
  }
  foreach key [list $unit (all)] {
    dict incr totals $key,$kind,count
    dict set totals $key,$kind,area [expr {[dict exists $totals $key,$kind,area] ? [dict get $totals $key,$kind,area] + $area : $area}]
    dict set totals $key,seen 1
  }
}

set units [lsort [lmap key [dict keys $totals *,seen] { lindex [split $key ,] 0 }]]
set report [open $out/units.txt w]
puts $report [format "%-24s %9s %12s %7s %12s %13s %7s" unit logic logic_um2 flops flops_um2 buffers_ties macros]
foreach unit $units {
  set row [list $unit]
  foreach kind {logic flop} {
    lappend row [expr {[dict exists $totals $unit,$kind,count] ? [dict get $totals $unit,$kind,count] : 0}]
    lappend row [expr {[dict exists $totals $unit,$kind,area] ? [dict get $totals $unit,$kind,area] : 0.0}]
  }
  foreach kind {buffer macro} {
    lappend row [expr {[dict exists $totals $unit,$kind,count] ? [dict get $totals $unit,$kind,count] : 0}]
  }
  puts $report [format "%-24s %9d %12.1f %7d %12.1f %13d %7d" {*}$row]
}
close $report
