source [file join [file dirname [info script]] common.tcl]
open_stage floorplan

set geometry [floorplan_geometry]
dict with geometry {}
set block [ord::get_db_block]

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc keep_out {x0 y0 x1 y1} {
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  set x0 [expr {max($x0, $core_x0)}]
  set y0 [expr {max($y0, $core_y0)}]
  set x1 [expr {min($x1, $core_x1)}]
  set y1 [expr {min($y1, $core_y1)}]
  if {$x1 > $x0 && $y1 > $y0} {
    odb::dbBlockage_create [ord::get_db_block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }
}

# bank stacks: even survivors on the north edge, odd on the south, both pin edges facing the channel
set banks [instances_of $bank_master]
if {[llength $banks] != 16} {
  error "expected 16 instances of $bank_master, found [llength $banks]"
}
foreach inst $banks {
  set name [$inst getName]
  set survivor [path_index $name {u_bank_[ab]}]
  if {$survivor < 0 || $survivor > 7} {
    error "no survivor number in $name"
  }
  set outer [regexp {u_bank_a} $name]
  set x [lindex $slots $survivor]
  if {$survivor % 2 == 0} {
    if {$outer} {
      place $inst $x [expr {$y1 - $bank_height}] R0
    } else {
      place $inst $x [expr {$y1 - $stack_height}] MX
    }
  } else {
    if {$outer} {
      place $inst $x $y0 MX
    } else {
      place $inst $x [expr {$y0 + $bank_height + $stack_channel}] R0
    }
  }
  dict lappend stacks $survivor $inst
}

# stack keep-outs at both ends and along the back, none over the channel
dict for {survivor members} $stacks {
  if {[llength $members] != 2} {
    error "survivor $survivor has [llength $members] banks"
  }
  set x [lindex $slots $survivor]
  set right [expr {$x + $stack_width}]
  if {$survivor % 2 == 0} {
    set bottom [expr {$y1 - $stack_height}]
    keep_out [expr {$x - $halo_stack_end}] [expr {$bottom - $halo_back}] $x $y1
    keep_out $right [expr {$bottom - $halo_back}] [expr {$right + $halo_stack_end}] $y1
    keep_out $x [expr {$bottom - $halo_back}] $right $bottom
  } else {
    set top [expr {$y0 + $stack_height}]
    keep_out [expr {$x - $halo_stack_end}] $y0 $x [expr {$top + $halo_back}]
    keep_out $right $y0 [expr {$right + $halo_stack_end}] [expr {$top + $halo_back}]
    keep_out $x $top $right [expr {$top + $halo_back}]
  }
}

# sample buffer behind the input register band, pins facing south
set buffers [instances_of $buffer_master]
if {[llength $buffers] != 1} {
  error "expected one instance of $buffer_master, found [llength $buffers]"
}
set buffer [lindex $buffers 0]
set width [microns [[$buffer getMaster] getWidth]]
set height [microns [[$buffer getMaster] getHeight]]
set x [expr {floor(($column_x0 + $column_x1 - $width) / 2.0 / $track_pitch_x) * $track_pitch_x}]
set top [expr {$y1 - ceil($buffer_setback / [row_height]) * [row_height]}]
place $buffer $x [expr {$top - $height}] R0

# the strips beside the buffer carry the routes from the input band down the column
keep_out $column_x0 [expr {$top - $height}] $x $top
keep_out [expr {$x + $width}] [expr {$top - $height}] $column_x1 $top
keep_out [expr {$x - $halo_back}] [expr {$top - $height - $halo_pin_side}] [expr {$x + $width + $halo_back}] [expr {$top - $height}]

# traceback memory on the south edge, pins facing north
set tracebacks [instances_of $traceback_master]
if {[llength $tracebacks] != 1} {
  error "expected one instance of $traceback_master, found [llength $tracebacks]"
}
set traceback [lindex $tracebacks 0]
set width [microns [[$traceback getMaster] getWidth]]
set height [microns [[$traceback getMaster] getHeight]]
set x [expr {floor(($column_x0 + $column_x1 - $width) / 2.0 / $track_pitch_x) * $track_pitch_x}]
place $traceback $x $y0 MX
keep_out [expr {$x - $halo_back}] $y0 $x [expr {$y0 + $height}]
keep_out [expr {$x + $width}] $y0 [expr {$x + $width + $halo_back}] [expr {$y0 + $height}]
keep_out [expr {$x - $halo_back}] [expr {$y0 + $height}] [expr {$x + $width + $halo_back}] [expr {$y0 + $height + $halo_pin_side}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    error "macro [$inst getName] of [[$inst getMaster] getName] has no place"
  }
}

# a row that ends within 4 um of a memory edge leaves its n-well too close to the memory's own (NW.b1);
# at 2 um the top channel row of the north stacks still broke the 1.8 um spacing
cut_rows -halo_width_y 4.0

set report [open [file join $build_dir macros.txt] w]
puts $report [format "centre column  %9.2f to %9.2f um" $column_x0 $column_x1]
puts $report [format "stack          %9.2f x %8.2f um, channel %.2f um" $stack_width $stack_height $stack_channel]
puts $report [format "middle band    %9.2f um" [expr {$y1 - $y0 - 2 * $stack_height}]]
for {set survivor 0} {$survivor < 8} {incr survivor} {
  puts $report [format "survivor %d     x %9.2f um, %s edge" $survivor [lindex $slots $survivor] [expr {$survivor % 2 ? "south" : "north"}]]
}
close $report

save_stage macros
