source [file join [file dirname [info script]] common.tcl]
open_stage macros

set geometry [floorplan_geometry]
dict with geometry {}
set block [ord::get_db_block]

proc ports_matching {patterns} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$term getName]]} {
        lappend names [$term getName]
        break
      }
    }
  }
  return $names
}

# samples enter over the centre column from the north, decisions leave to the south
set north [ports_matching $north_ports]
set south [ports_matching $south_ports]
set west [ports_matching $west_ports]
set placed [llength [concat $north $south $west]]
set total [llength [ports_matching *]]
if {$placed != $total} {
  error "[expr {$total - $placed}] ports belong to no edge"
}
set_io_pin_constraint -pin_names $north -region top:$column_x0-$column_x1
set_io_pin_constraint -pin_names $south -region bottom:$column_x0-$column_x1

# everything else on the west edge, level with the middle band
set west_y0 [expr {$y0 + $stack_height + $halo_back}]
set west_y1 [expr {$y1 - $stack_height - $halo_back}]
set_io_pin_constraint -pin_names $west -region left:$west_y0-$west_y1

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

save_stage pins
