# Power grid stage

source [file join [file dirname [info script]] setup.tcl]
load_stage 1_floorplan

supply_connections
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps. VDD and VSS straps alternate at half the pitch, so every macro
# column of a few microns is crossed by both nets.
proc add_straps {grid layer width pitch offset} {
  add_pdn_stripe -grid $grid -layer $layer -width $width \
    -spacing [expr {$pitch / 2.0 - $width}] -pitch $pitch -offset $offset -snap_to_grid
}

proc add_connect {grid lower upper} {
  global pdn_cut_pitch
  if {[info exists pdn_cut_pitch] && [dict exists $pdn_cut_pitch $lower]} {
    add_pdn_connect -grid $grid -layers [list $lower $upper] -cut_pitch [dict get $pdn_cut_pitch $lower]
  } else {
    add_pdn_connect -grid $grid -layers [list $lower $upper]
  }
}

# Followpins, straps on the strap layer and, at the top, the upper straps that carry the supply
# down to the partitions
proc core_grid {name} {
  global pdn_rail_layers pdn_strap_layer pdn_strap_width pdn_strap_pitch pdn_strap_offset
  set upper [upper_straps]
  set pin_layer [expr {[llength $upper] ? [lindex $upper end-2] : $pdn_strap_layer}]
  define_pdn_grid -name $name -voltage_domains CORE -pins $pin_layer -starts_with POWER
  foreach layer $pdn_rail_layers {
    add_pdn_stripe -grid $name -layer $layer -width 0.018 -followpins
  }
  add_straps $name $pdn_strap_layer $pdn_strap_width $pdn_strap_pitch $pdn_strap_offset
  foreach {layer width pitch} $upper {
    add_straps $name $layer $width $pitch [expr {$pitch / 4.0}]
  }
  add_pdn_connect -grid $name -layers $pdn_rail_layers
  add_connect $name [lindex $pdn_rail_layers end] $pdn_strap_layer
  set lower $pdn_strap_layer
  foreach {layer width pitch} $upper {
    add_connect $name $lower $layer
    set lower $layer
  }
}

proc upper_straps {} {
  global pdn_upper_straps
  return [expr {[info exists pdn_upper_straps] ? $pdn_upper_straps : {}}]
}

# The memories' supply pins are M4 stripes, joined by the straps that cross them.
proc macro_grid {masters} {
  global pdn_strap_layer
  if {[llength $masters] == 0} {
    return
  }
  define_pdn_grid -name macros -voltage_domains CORE -macro -cells $masters -halo {0 0 0 0}
  add_pdn_connect -grid macros -layers [list M4 $pdn_strap_layer]
}

# A partition's supply pins are its M5 straps, reached by via stacks from the lowest upper strap.
proc partition_grid {masters} {
  global pdn_strap_layer
  if {[llength $masters] == 0} {
    return
  }
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $masters -halo {0 0 0 0}
  add_connect partitions $pdn_strap_layer [lindex [upper_straps] 0]
}

core_grid core
macro_grid $macro_masters
partition_grid $partitions
pdngen
run_hook pdn

save_stage 2_pdn
