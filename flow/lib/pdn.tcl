# Power grid stage

source [file join [file dirname [info script]] setup.tcl]
load_stage 1_floorplan

supply_connections
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps. VDD and VSS straps alternate at half the pitch, so every macro
# column of a few microns is crossed by both nets.
proc core_grid {name pin_layers} {
  global pdn_rail_layers pdn_strap_layer pdn_strap_width pdn_strap_pitch pdn_strap_offset
  define_pdn_grid -name $name -voltage_domains CORE -pins $pin_layers -starts_with POWER
  foreach layer $pdn_rail_layers {
    add_pdn_stripe -grid $name -layer $layer -width 0.018 -followpins
  }
  add_pdn_stripe -grid $name -layer $pdn_strap_layer -width $pdn_strap_width \
    -spacing [expr {$pdn_strap_pitch / 2.0 - $pdn_strap_width}] -pitch $pdn_strap_pitch \
    -offset $pdn_strap_offset -snap_to_grid
  add_pdn_connect -grid $name -layers $pdn_rail_layers
  add_pdn_connect -grid $name -layers [list [lindex $pdn_rail_layers end] $pdn_strap_layer]
}

# The macros' supply pins are M4 stripes, joined by the straps that cross them.
proc macro_grid {masters} {
  global pdn_strap_layer
  if {[llength $masters] == 0} {
    return
  }
  define_pdn_grid -name macros -voltage_domains CORE -macro -cells $masters -halo {0 0 0 0}
  add_pdn_connect -grid macros -layers [list M4 $pdn_strap_layer]
}

if {[llength [info procs level_power_grid]]} {
  level_power_grid
} else {
  core_grid core $pdn_strap_layer
  macro_grid $macro_masters
}
pdngen
run_hook pdn

save_stage 2_pdn
