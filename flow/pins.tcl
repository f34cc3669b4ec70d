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

# a level that keeps the base's pin order places each pin where the base's table has it, moved
# with the centre column, since the pin placer would choose another order for another die
set pin_order [expr {[info exists ::env(FLOW_PIN_ORDER)] ? $::env(FLOW_PIN_ORDER) : ""}]
if {$pin_order ne ""} {
  # the base's core in x, on which the table was drawn, and the pin shape of the pin placer
  set base_x0 10.08
  set base_x1 4465.44
  set pin_width 0.2
  set pin_depth 0.72
  set base_column_x0 [snap [expr {($base_x0 + $base_x1) / 2.0 - $column_width / 2.0}] $track_pitch_x]
  set shift [expr {$column_x0 - $base_column_x0}]
  set die [$block getDieArea]
  set die_y1 [microns [$die yMax]]
  set table [open $pin_order]
  set rows 0
  foreach line [split [read $table] "\n"] {
    if {$line eq "" || [string match "#*" $line] || [string match "edge,*" $line]} {
      continue
    }
    lassign [split $line ,] edge index name layer x y
    switch $edge {
      north { set location [list [expr {$x + $shift}] [expr {$die_y1 - $pin_depth / 2.0}]] }
      south { set location [list [expr {$x + $shift}] [expr {$pin_depth / 2.0}]] }
      west { set location [list [expr {$pin_depth / 2.0}] $y] }
      default { error "pin $name on the $edge edge, which the floorplan does not use" }
    }
    set size [expr {$layer in $pin_layers_vertical ? [list $pin_width $pin_depth] : [list $pin_depth $pin_width]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr rows
  }
  close $table
  if {$rows != $total} {
    error "the pin order $pin_order holds $rows pins, the design $total"
  }
  puts "pins: $rows placed as in $pin_order, north and south moved by $shift um"
} else {
  set_io_pin_constraint -pin_names $north -region top:$column_x0-$column_x1
  set_io_pin_constraint -pin_names $south -region bottom:$column_x0-$column_x1

  # everything else on the west edge, level with the middle band
  set west_y0 [expr {$y0 + $stack_height + $halo_back}]
  set west_y1 [expr {$y1 - $stack_height - $halo_back}]
  set_io_pin_constraint -pin_names $west -region left:$west_y0-$west_y1

  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical
}

save_stage pins
