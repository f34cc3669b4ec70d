source [file join [file dirname [info script]] common.tcl]
open_stage power
read_constraints
source [file join $platform_dir setRC.tcl]
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# engines start beside their own bank stacks, since regions would close their area to every other cell
set seeded 0
if {$engine_seeds} {
  set geometry [floorplan_geometry]
  dict with geometry {}
  set middle_y [expr {($y0 + $y1) / 2.0}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set engine [path_index [$inst getName] {u_engine[^./]*}]
    if {$engine < 0 || $engine >= $engines} {
      continue
    }
    set x [expr {[lindex $engine_x $engine] + ($seeded % 100) - 50}]
    set y [expr {$middle_y + ($seeded / 100 % 100) - 50}]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    incr seeded
  }
  puts "engine cells seeded: $seeded"
}

# The read-bus registers feed every engine, two of which stand over 1.5 mm away on either side, so
# they are held in the centre column, between the sample buffer and the traceback memory, while the
# placer builds around them; left free, it puts each word's register beside its own stack, and the
# far engines then get the whole strip in the cycle that also selects and adds the word. Word s
# takes two columns of the block, west to east in survivor order, one bit a row. They are released
# after global placement, so that repair may size them and legalization settle them.
set bus_registers {}
if {$bus_register_block} {
  set geometry [floorplan_geometry]
  dict with geometry {}
  set centre_x [expr {($column_x0 + $column_x1) / 2.0}]
  set band_y0 [microns [[[lindex [instances_of $traceback_master] 0] getBBox] yMax]]
  set band_y1 [microns [[[lindex [instances_of $buffer_master] 0] getBBox] yMin]]
  set band_middle [expr {($band_y0 + $band_y1) / 2.0}]
  set row [row_height]
  set bits_per_column 24
  set columns [expr {2 * 8}]
  set block_x0 [expr {$centre_x - $columns * $bus_register_pitch_x / 2.0}]
  set block_y0 [expr {$band_middle - $bits_per_column * $bus_register_rows * $row / 2.0}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^u_read_bus\.bus_word_q\\?\[(\d+)\\?\]} [$inst getName] -> bit]} {
      continue
    }
    set survivor [expr {$bit / 48}]
    set column [expr {2 * $survivor + ($bit % 48) / $bits_per_column}]
    set x [snap [expr {$block_x0 + $column * $bus_register_pitch_x}] $track_pitch_x]
    set y [expr {$block_y0 + ($bit % $bits_per_column) * $bus_register_rows * $row}]
    set y [expr {$y0 + round(($y - $y0) / $row) * $row}]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    lappend bus_registers $inst
  }
  # a renamed register would otherwise leave the block empty without a word
  if {[llength $bus_registers] != 8 * 48} {
    error "read-bus block: found [llength $bus_registers] registers u_read_bus.bus_word_q\[*\], expected [expr {8 * 48}]"
  }
  puts [format "read-bus registers held: %d in %.0f x %.0f um at (%.0f, %.0f)" [llength $bus_registers] \
    [expr {$columns * $bus_register_pitch_x}] [expr {$bits_per_column * $bus_register_rows * $row}] $block_x0 $block_y0]
}

# scan pins keep their tie until the chains are stitched, so timing-driven buffering must leave it alone
set scan_tie [[ord::get_db_block] findNet scan_tie_low]
if {$scan_tie ne "NULL"} {
  $scan_tie setDoNotTouch 1
}

set options [list -density $place_density]
if {$seeded > 0} {
  lappend options -skip_initial_place
}
if {$place_timing_driven} {
  lappend options -timing_driven
}
global_placement {*}$options
foreach inst $bus_registers {
  $inst setPlacementStatus PLACED
}

save_stage global_place
