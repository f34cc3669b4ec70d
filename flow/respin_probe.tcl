source [file join [file dirname [info script]] common.tcl]

# A scratch copy of the routed base in which one condition that the respin script stops on holds: the
# named net or register that synthesis removes from every base built so far. The respin script must stop
# on it; the copy is for that probe only and is never laid out further.
set base_dir [file normalize $::env(RESPIN_BASE)]
read_db [file join $base_dir final.odb]
set block [ord::get_db_block]
switch $::env(RESPIN_PROBE) {
  qualified_net {
    set name u_acs.known_qualified
    if {[$block findNet $name] ne "NULL"} {
      error "respin probe: the base already holds net $name"
    }
    odb::dbNet_create $block $name
  }
  saturation_register {
    set name {u_reciprocal.recip_saturated_q$_DFF_PN0_}
    set master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
    if {$master eq "NULL"} {
      error "respin probe: no scan flop master in the base"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setPlacementStatus NONE
  }
  default {
    error "respin probe: unknown condition $::env(RESPIN_PROBE)"
  }
}
puts "respin probe: the copy now holds $name"
write_db [file join $build_dir final.odb]
